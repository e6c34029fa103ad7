#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="the testbench, last in the list")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", metavar="FOLDER", help="the RTL of design.json, read from FOLDER instead of rtl/")
    source.add_argument("--netlist", help="a flat netlist, simulated with the cell models of --cells")
    parser.add_argument("--cells", help="cell models for the netlist")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    models = [f"tb/models/{macro}.v" for macro in design["macros"]] + ["tb/models/macro_scan_probe.sv"]
    if args.rtl:
        files = [args.rtl + name[len("rtl"):] if name.startswith("rtl/") else name for name in design["files"]]
        # The clock gate cell is instantiated in the RTL and needs a model there.
        files += ["tb/models/asap7_icg.v"] + models
    else:
        if not args.cells:
            sys.exit("sim_files: --netlist needs --cells")
        files = [args.cells] + models + [args.netlist]
    files.append(args.bench)

    missing = [name for name in files if not pathlib.Path(name).is_file()]
    if missing:
        sys.exit(f"sim_files: missing {' '.join(missing)}")
    print("\n".join(files))


if __name__ == "__main__":
    main()
