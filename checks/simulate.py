import shlex
import subprocess
import time
from pathlib import Path


def write_file_list(path, files):
    missing = [name for name in files if not Path(name).is_file()]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("".join(f"{name}\n" for name in files))
    print(f"wrote {path} ({len(files)} files)")
    return missing


def run(command, plusargs, log_path, time_limit=120):
    """Runs one simulation and returns its exit code and output. A run that
    ends by the time limit returns None as its code."""
    words = shlex.split(command) + list(plusargs)
    print("run " + " ".join(shlex.quote(word) for word in words))
    start = time.monotonic()
    try:
        result = subprocess.run(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=time_limit)
        code, output = result.returncode, result.stdout
    except subprocess.TimeoutExpired as expired:
        code = None
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
    except FileNotFoundError as error:
        code, output = 127, f"{error}\n"
    Path(log_path).write_text(output)
    print(f"  exit {code}, {time.monotonic() - start:.1f} s, log {log_path}")
    return code, output
