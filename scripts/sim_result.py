#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", help="the testbench's result word, such as reset_x or bench")
    parser.add_argument("status", type=int, help="the simulator's exit status")
    parser.add_argument("log")
    parser.add_argument("--label", default="", help="what was simulated, for the result line")
    args = parser.parse_args()

    word = args.name.upper()
    label = f" ({args.label})" if args.label else ""
    try:
        lines = open(args.log, errors="replace").read().splitlines()
    except OSError as error:
        print(f"{args.name}{label}: FAIL, no log: {error}")
        sys.exit(1)

    figures = [line for line in lines if line.startswith(f"{args.name}:") or line.startswith("FIGURE ")]
    errors = [line for line in lines if re.match(r"\s*(ERROR|Error|error)\b", line) or f"{word} FAIL" in line]
    passed = f"{word} PASS" in lines and not errors and args.status == 0

    for line in figures:
        print(f"{line}{label}")
    if passed:
        print(f"{args.name}{label}: pass")
        return
    own = [line for line in errors if f"{args.name}_tb" in line]
    reason = (own or errors)[0] if errors else (f"exit status {args.status}" if args.status else f"no {word} PASS line")
    print(f"{args.name}{label}: FAIL, {reason.strip()} ({args.log})")
    sys.exit(1)


if __name__ == "__main__":
    main()
