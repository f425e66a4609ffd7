"""Simulator runs for the short checks"""

import shlex
import subprocess
import time
from pathlib import Path


def read_list(path):
    """Source files of a file list, comments and options left out"""
    names = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line and not line.startswith(("+", "-", "#")):
            names.append(line)
    return names


def simulate(template, top, sources, work, prefix, plusargs=(), timeout=1200):
    """Run a bench and judge it by the exit code and its own PASS and FAIL lines

    Returns (passed, lines, seconds). Lines that start with the prefix are echoed as they come.
    """
    missing = [str(path) for path in sources if not Path(path).is_file()]
    if missing:
        print(f"{prefix} FAIL missing {', '.join(missing)}")
        return False, [], 0.0

    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in sources))
    command = [word.format(top=top, files=file_list) for word in shlex.split(template)] + list(plusargs)
    shown = " ".join(command)
    print(f"{prefix} {shown if len(shown) < 300 else shown[:300] + ' ...'}", flush=True)

    start = time.monotonic()
    log = work / "sim.log"
    lines = []
    try:
        with open(log, "w") as stream:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                stream.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith(prefix):
                    print(line, end="", flush=True)
            code = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        print(f"{prefix} FAIL no end after {timeout} s, log in {log}")
        return False, lines, time.monotonic() - start
    except OSError as error:
        print(f"{prefix} FAIL the simulator did not start: {error}")
        return False, lines, time.monotonic() - start
    seconds = time.monotonic() - start

    passed = any(line.startswith(f"{prefix} PASS") for line in lines)
    failed = any(line.startswith(f"{prefix} FAIL") for line in lines)
    if not passed and not failed:
        print("\n".join(lines[-20:]))
    if code != 0:
        print(f"{prefix} simulator exit {code}, log in {log}")
    return code == 0 and passed and not failed, lines, seconds
