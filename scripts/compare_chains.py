#!/usr/bin/env python3
import argparse
import sys


def read(path):
    chains = {}
    flops = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 6:
            chains[int(fields[1])] = tuple(fields[2:])
        elif len(fields) == 3 and fields[0].isdigit() and fields[1].isdigit():
            flops.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2]))
        else:
            sys.exit(f"chains: FAIL, {path}:{number} cannot be read: {line.strip()}")
    if not chains:
        sys.exit(f"chains: FAIL, {path} describes no chain")
    return chains, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("changed")
    args = parser.parse_args()

    start_chains, start_flops = read(args.start)
    chains, flops = read(args.changed)
    faults = []
    for chain in sorted(set(start_chains) | set(chains)):
        if start_chains.get(chain) != chains.get(chain):
            faults.append(f"chain {chain}: {start_chains.get(chain)} at the start, {chains.get(chain)} now")
        for (position, flop), (_, other) in zip(start_flops.get(chain, []), flops.get(chain, [])):
            if flop != other:
                faults.append(f"chain {chain} position {position}: {flop} at the start, {other} now")
                break
        if len(start_flops.get(chain, [])) != len(flops.get(chain, [])):
            faults.append(f"chain {chain}: {len(start_flops.get(chain, []))} flip-flops listed at the start, "
                          f"{len(flops.get(chain, []))} now")
    if faults:
        for fault in faults:
            print("chains: " + fault)
        print(f"chains: FAIL, {len(faults)} differences between {args.start} and {args.changed}")
        return 1
    total = sum(len(value) for value in flops.values())
    print(f"chains: pass, {len(chains)} chains of {total} flip-flops in the same order and with the same inversions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
