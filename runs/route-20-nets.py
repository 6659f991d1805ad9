# Driver, diode count, loads and routed wire length of the nets at given pins, on each database named.
# A scratch reading for runs/route-20.rst, outside the build and CI:
#   openroad -python -exit -no_init -threads 1 runs/route-20-nets.py DB... -- INSTANCE/PIN...
# Instance names are given as the database holds them, with brackets escaped: u_a.b\[3\]$_DFF_P_/D
import sys
import odb

args = sys.argv[1:]
if "--" not in args:
    sys.exit("route-20-nets: give the databases, then --, then the pins")
split = args.index("--")
paths, pins = args[:split], args[split + 1:]
if not paths or not pins:
    sys.exit("route-20-nets: no database or no pin given")

def net_info(net):
    diodes, loads, driver = 0, [], None
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if "__diode_" in master:
            diodes += 1
        elif iterm.isOutputSignal():
            driver = f"{iterm.getInst().getName()} ({master})"
        else:
            loads.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
    wire = net.getWire()
    length = f"{wire.getLength() / 1000.0:.0f} um" if wire else "no wire"
    return driver, diodes, loads, length

failed = False
for path in paths:
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    for pin in pins:
        inst_name, term = pin.rsplit("/", 1)
        inst = block.findInst(inst_name)
        iterm = inst.findITerm(term) if inst else None
        if iterm is None or iterm.getNet() is None:
            print(f"{path}: {pin}: no such pin or no net")
            failed = True
            continue
        driver, diodes, loads, length = net_info(iterm.getNet())
        print(f"{path}: {pin}: net {iterm.getNet().getName()}, driver {driver}, {diodes} diodes, "
              f"{len(loads)} loads {loads[:4]}, wire {length}")
sys.exit(1 if failed else 0)
