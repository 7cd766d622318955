# intra_lane scan links in the planned order
# Relinking 60,000 flops through OpenROAD's Tcl commands slowed down with every edit, so this step
# edits a database of its own in Python, with no timer attached.
import os
import sys

import odb

build = os.environ["BUILD_DIR"]
db = odb.dbDatabase.create()
odb.read_db(db, f"{build}/4_1_cts.odb")
block = db.getChip().getBlock()
hold_master = db.findMaster(os.environ["SCAN_HOLD_CELL"])


def is_buffer(inst):
    return inst.getMaster().getName().startswith("BUF")


def is_hold(inst):
    return inst.getName().startswith("scan_hold_")


def buffered_loads(net):
    """The loads of a net and of the repair buffers behind it."""
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst) and not is_hold(inst):
            loads += buffered_loads(inst.findITerm("Y").getNet())
        else:
            loads.append(iterm)
    return loads


def step_buffers(net):
    """Step from a port's net through the buffers that port repair put behind it."""
    while True:
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) != 1 or not is_buffer(loads[0].getInst()):
            return net
        net = loads[0].getInst().findITerm("Y").getNet()


def output_attach(chain):
    """The pin that takes a chain's last flop output towards scan_out, and its net."""
    attach = block.findBTerm(f"scan_out[{chain}]")
    net = attach.getNet()
    while True:
        driver = net.getFirstOutput()
        if driver is None or not is_buffer(driver.getInst()):
            return attach, net
        attach = driver.getInst().findITerm("A")
        net = attach.getNet()


def walk_chain(chain):
    """Flops in chain order, and the hold buffers of its links."""
    net = step_buffers(block.findBTerm(f"scan_in[{chain}]").getNet())
    flops = []
    links = []
    while True:
        found = []
        for iterm in buffered_loads(net):
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI":
                found.append(("flop", inst))
            elif is_hold(inst) and pin == "A":
                found.append(("hold", inst))
        if not found:
            break
        if len(found) != 1:
            sys.exit(f"restitch: chain {chain} forks at net {net.getName()}")
        kind, inst = found[0]
        if kind == "hold":
            links.append(inst)
            net = inst.findITerm("Y").getNet()
            continue
        flops.append(inst)
        net = inst.findITerm("QN").getNet()
    attach, out_net = output_attach(chain)
    if out_net.getId() != net.getId():
        sys.exit(f"restitch: chain {chain} does not end on scan_out[{chain}]")
    return flops, links, attach


def clock_root(iterm):
    """The clock port behind a clock pin, through buffers and gates."""
    net = iterm.getNet()
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = net.getFirstOutput()
        if driver is None:
            break
        inst = driver.getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            break
        net = source.getNet()
    return ""


# read the plan: one flop a line, in order
plan = {}
with open(f"{build}/restitch_plan.txt") as plan_file:
    for line in plan_file:
        chain, name = line.split()
        plan.setdefault(int(chain), []).append(name)

# take each chain's old links off and chain its flops in the planned order through the same hold buffers
moved = 0
with open(f"{build}/scan_chains.txt", "w") as listing:
    listing.write("chain clock flops first last\n")
    for chain in sorted(plan):
        flops, links, attach = walk_chain(chain)
        ordered = [block.findInst(name) for name in plan[chain]]
        if None in ordered or sorted(i.getId() for i in ordered) != sorted(i.getId() for i in flops):
            sys.exit(f"restitch: chain {chain} holds other flops than its plan")
        previous = step_buffers(block.findBTerm(f"scan_in[{chain}]").getNet())
        for inst in flops:
            inst.findITerm("SI").disconnect()
        for hold in links:
            link_net = hold.findITerm("Y").getNet()
            hold.findITerm("A").disconnect()
            hold.findITerm("Y").disconnect()
            odb.dbNet_destroy(link_net)
        attach.disconnect()
        for link, inst in enumerate(ordered):
            if link > 0:
                if link - 1 < len(links):
                    hold = links[link - 1]
                else:
                    hold = odb.dbInst_create(block, hold_master, f"scan_hold_{chain}_r{link}")
                    hold.setPlacementStatus("PLACED")
                delayed = odb.dbNet_create(block, f"scan_link_{chain}_{link}")
                hold.findITerm("A").connect(previous)
                hold.findITerm("Y").connect(delayed)
                x, y = inst.getLocation()
                hold.setLocation(x, y)
                previous = delayed
            inst.findITerm("SI").connect(previous)
            previous = inst.findITerm("QN").getNet()
        attach.connect(previous)
        if [i.getId() for i in ordered] != [i.getId() for i in flops]:
            moved += 1
        first = ordered[0]
        listing.write(f"{chain} {clock_root(first.findITerm('CLK'))} {len(ordered)} {first.getName()} {ordered[-1].getName()}\n")
        if (chain + 1) % 16 == 0:
            print(f"restitch: {chain + 1} chains linked again", flush=True)

odb.write_db(db, f"{build}/4_2_relink.odb")
print(f"restitch: {len(plan)} chains linked again, {moved} in a new order")
