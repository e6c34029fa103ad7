#!/usr/bin/env python3
import argparse
import pathlib
import sys


def describe(word, pm):
    data = word & ((1 << 64) - 1)
    kind = data >> 60
    if word >> 68 != pm.ENTRY_BEAT:
        return f"entry {word >> 68}"
    if kind == pm.BEAT_ECHO:
        return f"echo type {(data >> 56) & 15} status {(data >> 52) & 15} payload {data & 0xFFFFFFFF:08x}"
    if kind == pm.BEAT_PASS_A:
        return (f"pass report root {(data >> 57) & 7} bin {(data >> 45) & 255} detected {(data >> 44) & 1} "
                f"window sum {data & ((1 << 40) - 1)}")
    if kind == pm.BEAT_PASS_B:
        return f"pass peak {data & 0xFFFFFFFF}"
    return f"beat kind {kind} {data:016x}"


def main():
    parser = argparse.ArgumentParser(description="expected output of a case's input under one copy of the model")
    parser.add_argument("model", help="folder of the model and its case generator")
    parser.add_argument("input", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--against", type=pathlib.Path, help="an expected output to list the differing entries of")
    args = parser.parse_args()

    sys.path.insert(0, args.model)
    import gen_cases
    import prach_model as pm

    in_words = [int(line, 16) for line in args.input.read_text().splitlines()[1:]]
    out_words = pm.simulate(in_words)
    gen_cases.write_hex(args.output, out_words, 18)
    print(f"model_out: {len(out_words)} output entries of {args.input} from {args.model}/prach_model.py")
    if args.against:
        other = [int(line, 16) for line in args.against.read_text().splitlines()[1:]]
        if len(other) != len(out_words):
            print(f"model_out: {len(out_words)} entries here, {len(other)} in {args.against}")
        for index, (mine, theirs) in enumerate(zip(out_words, other)):
            if mine != theirs:
                print(f"model_out: entry {index}: {describe(mine, pm)} here, {describe(theirs, pm)} in {args.against}")


if __name__ == "__main__":
    main()
