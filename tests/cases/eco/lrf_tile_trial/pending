lrf_unit-tile_trial:frozen  tool: frozen refuses a start equal to the final layout ("frozen.start is the final layout itself"), and the unit's layout is the base unit's, unchanged by design; eco_def.py compare of the two DEFs stands in (build/ECO/lrf_unit/held.txt)
