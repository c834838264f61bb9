from .arith import (CUTOFF_LIMIT, FORWARD, HALF_SHELL, cell_of, charge_product, displacement,
                    kernel, pair_force, pair_mask, pair_terms, rhe, sat, wrap32)
from .tile import Tile, UndefinedConfig
from .unit import FrontEnd, Unit, best_window, issue, schedule
from .words import Atom

__all__ = [
    "CUTOFF_LIMIT", "FORWARD", "HALF_SHELL", "cell_of", "charge_product", "displacement",
    "kernel", "pair_force", "pair_mask", "pair_terms", "rhe", "sat", "wrap32",
    "Tile", "UndefinedConfig", "FrontEnd", "Unit", "best_window", "issue", "schedule", "Atom",
]
