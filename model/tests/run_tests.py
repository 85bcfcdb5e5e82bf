#!/usr/bin/env python3
"""Run every test_* function of the model's test files, without needing pytest."""

import importlib
import pathlib
import sys
import time
import traceback

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent))
sys.path.insert(0, str(HERE))


def main(patterns):
    passed = failed = 0
    for path in sorted(HERE.glob("test_*.py")):
        module = importlib.import_module(path.stem)
        for name in sorted(dir(module)):
            if not name.startswith("test_"):
                continue
            if patterns and not any(pattern in f"{path.stem}.{name}" for pattern in patterns):
                continue
            start = time.monotonic()
            try:
                getattr(module, name)()
            except Exception:
                failed += 1
                print(f"FAIL {path.stem}.{name}")
                traceback.print_exc()
            else:
                passed += 1
                print(f"ok   {path.stem}.{name} ({time.monotonic() - start:.1f} s)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
