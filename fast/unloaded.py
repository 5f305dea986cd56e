"""Cells that drive nothing"""

import argparse
import sys

import odb


# The tree builder's dummy loads (clkload*) drive nothing by design
def unloaded_cells(block):
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or inst.getName().startswith("clkload"):
            continue
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if not outputs:
            continue
        loaded = False
        for iterm in outputs:
            net = iterm.getNet()
            if net is not None and (len(net.getITerms()) > 1 or len(net.getBTerms()) > 0):
                loaded = True
        if not loaded:
            cells.append(inst)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--remove", action="store_true")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.database) is None:
        sys.exit(f"FAIL unloaded: cannot read {args.database}")
    block = db.getChip().getBlock()
    print(f"[unloaded] {args.database}: {len(block.getInsts())} instances")

    if not args.remove:
        cells = unloaded_cells(block)
        for inst in cells:
            print(f"FAIL unloaded: {inst.getName()} ({inst.getMaster().getName()}) drives nothing")
        if cells:
            sys.exit(1)
        print("PASS unloaded: every cell drives a pin or a port, the tree's dummy loads aside")
        return

    # Remove in rounds, since a removed cell can leave its driver with no load
    removed = 0
    while True:
        cells = unloaded_cells(block)
        if not cells:
            break
        for inst in cells:
            if inst.getMaster().isSequential():
                sys.exit(f"FAIL unloaded: {inst.getName()} is a register that drives nothing; not removed")
            print(f"[unloaded] removed {inst.getName()} ({inst.getMaster().getName()})")
            nets = [iterm.getNet() for iterm in inst.getITerms()
                    if iterm.isOutputSignal() and iterm.getNet() is not None]
            odb.dbInst_destroy(inst)
            for net in nets:
                if len(net.getITerms()) == 0 and len(net.getBTerms()) == 0:
                    odb.dbNet_destroy(net)
            removed += 1
    print(f"[unloaded] {removed} cells removed")
    if removed:
        odb.write_db(db, args.database)


if __name__ == "__main__":
    main()
