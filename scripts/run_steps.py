#!/usr/bin/env python3
import os
import subprocess
import sys
import time
from pathlib import Path


def main():
    log_dir = Path(os.environ.get("STEP_LOG_DIR", "build/ci"))
    log_dir.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = []
    for step in sys.argv[1:]:
        name, command = step.split("=", 1)
        log = log_dir / f"{name}.log"
        start = time.time()
        with open(log, "w") as output:
            result = subprocess.run(command, shell=True, stdout=output, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        if result.returncode == 0:
            passed += 1
            print(f"PASS {name} ({seconds:.0f} s)", flush=True)
        else:
            failed.append(name)
            print(f"FAIL {name} ({seconds:.0f} s, exit {result.returncode}), last lines of {log}:", flush=True)
            for line in log.read_text(errors="replace").splitlines()[-15:]:
                print(f"    {line}")
    print(f"{passed} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
