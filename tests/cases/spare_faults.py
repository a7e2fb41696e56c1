"""Spare-cell faults in a copy of a database, for testing the checks:
openroad -python -exit -no_splash tests/cases/spare_faults.py IN_DB OUT_DB FAULT..."""

import sys

import odb


def spare(block, pool, master):
    prefix = f"spare_{pool}_"
    for inst in block.getInsts():
        name = inst.getName()
        if name.startswith(prefix) and name[len(prefix):].isdigit() and inst.getMaster().getName().startswith(master):
            return inst
    raise RuntimeError(f"no spare {master}* in pool {pool}")


# Spare gates and tie nets are dont_touch, which odb enforces on every edit
def reconnect(iterm, net):
    iterm.getInst().setDoNotTouch(False)
    if iterm.getNet() is not None:
        iterm.getNet().setDoNotTouch(False)
    iterm.disconnect()
    iterm.connect(net)


def shift(inst, dx, dy):
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x + dx, y + dy)
    inst.setPlacementStatus(status)


def nearest_register(block, inst):
    x, y = inst.getLocation()
    registers = [other for other in block.getInsts() if other.getMaster().isSequential()
                 and not other.getName().startswith("spare_") and other.findITerm("RESET_B") is not None]
    return min(registers, key=lambda other: abs(other.getLocation()[0] - x) + abs(other.getLocation()[1] - y))


def move(block, dbu):
    shift(spare(block, "filter", "sg13g2_nand2"), 150 * dbu, 0)


def remove(inst):
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            iterm.getNet().setDoNotTouch(False)
    odb.dbInst.destroy(inst)


def destroy(block, dbu):
    remove(spare(block, "c2_middle", "sg13g2_o21ai"))


def drop_pool(block, dbu):
    for inst in list(block.getInsts()):
        if inst.getName().startswith("spare_c3_east_"):
            remove(inst)


def unfix(block, dbu):
    spare(block, "band_north", "sg13g2_inv").setPlacementStatus("PLACED")


# Every forward ACS pool within 45 um of one metric flop moves 150 um away, so
# that flop has no pool within the 40 um reach, whatever the assignment
def acs(block, dbu):
    pools = {}
    for inst in block.getInsts():
        name = inst.getName()
        if name.startswith("spare_acs_fwd_"):
            pools.setdefault(name.split("_")[3], []).append(inst)
    anchor = pools["3"][0].getLocation()
    flops = [inst for inst in block.getInsts() if inst.getName().startswith("u_trellis_engine.u_acs_fwd.metric_state")
             and inst.getMaster().isSequential()]
    flop = min(flops, key=lambda inst: abs(inst.getLocation()[0] - anchor[0]) + abs(inst.getLocation()[1] - anchor[1]))
    x, y = flop.getLocation()
    for cells in pools.values():
        if any(abs(cell.getLocation()[0] - x) + abs(cell.getLocation()[1] - y) <= 45 * dbu for cell in cells):
            for cell in cells:
                shift(cell, 0, 150 * dbu)


# Every spare nand2 within 45 um of one metric flop becomes a nor2 of the
# same width, so that flop finds no nand2 of its metric update in reach,
# while every pool stays in place
def metric_update(block, dbu):
    nor2 = block.getDataBase().findMaster("sg13g2_nor2_1")
    flops = [inst for inst in block.getInsts() if inst.getName().startswith("u_trellis_engine.u_acs_fwd.metric_state")
             and inst.getMaster().isSequential()]
    x, y = flops[0].getLocation()
    for inst in block.getInsts():
        if inst.getName().startswith("spare_") and inst.getMaster().getName() == "sg13g2_nand2_1":
            ix, iy = inst.getLocation()
            if abs(ix - x) + abs(iy - y) <= 45 * dbu:
                inst.setDoNotTouch(False)
                inst.swapMaster(nor2)
                inst.setDoNotTouch(True)


def unchain(block, dbu):
    flop = spare(block, "c2_middle", "sg13g2_sdf")
    into = flop.findITerm("SCD").getNet()
    link = flop.findITerm("Q").getNet()
    for iterm in list(link.getITerms()):
        if iterm.getMTerm().getName() == "SCD":
            reconnect(iterm, into)
    for bterm in list(link.getBTerms()):
        bterm.disconnect()
        bterm.connect(into)
    flop.findITerm("SCD").disconnect()


# The flow gives each spare tie cell and its net one name, which a Verilog
# netlist cannot hold, so the nets are renamed for a netlist that compiles
def tie_nets(block, dbu):
    for inst in block.getInsts():
        if inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("sg13g2_tie"):
            net = block.findNet(inst.getName())
            if net is not None:
                net.setDoNotTouch(False)
                net.rename(inst.getName() + "_net")
                net.setDoNotTouch(True)


# Metal-only use of a spare inverter and flop beside a register
def use(block, dbu):
    gate = spare(block, "ring_write", "sg13g2_inv")
    flop = spare(block, "ring_write", "sg13g2_sdf")
    register = nearest_register(block, gate)
    source = register.findITerm("Q").getNet()
    loads = [iterm for iterm in source.getITerms() if iterm.isInputSignal()
             and not iterm.getInst().getMaster().isSequential()]
    if len(loads) < 2:
        raise RuntimeError(f"{source.getName()} has too few gate loads")
    inverted = odb.dbNet.create(block, "eco_spare_inverted")
    reconnect(gate.findITerm("A"), source)
    gate.findITerm("Y").connect(inverted)
    reconnect(loads[0], inverted)
    reconnect(flop.findITerm("D"), inverted)
    reconnect(flop.findITerm("RESET_B"), register.findITerm("RESET_B").getNet())
    reconnect(loads[1], flop.findITerm("Q").getNet())


def move_cell(block, dbu):
    register = nearest_register(block, spare(block, "ring_write", "sg13g2_inv"))
    shift(register, round(0.48 * dbu), 0)


# A register renamed and moved by one site: renamed in place it would be
# no change, but moved it is one
def rename_move(block, dbu):
    register = nearest_register(block, spare(block, "ring_write", "sg13g2_inv"))
    register.rename(register.getName() + "_renamed")
    shift(register, round(0.48 * dbu), 0)


def add(block, dbu):
    master = block.getDataBase().findMaster("sg13g2_buf_2")
    inst = odb.dbInst.create(block, master, "eco_added_buffer")
    x, y = spare(block, "c3_east", "sg13g2_buf").getLocation()
    inst.setLocation(x, y + round(3.78 * dbu))
    inst.setPlacementStatus("PLACED")


FAULTS = {"move": move, "destroy": destroy, "drop_pool": drop_pool, "unfix": unfix, "acs": acs, "metric_update": metric_update, "unchain": unchain,
          "tie_nets": tie_nets, "use": use, "move_cell": move_cell, "rename_move": rename_move, "add": add}

if __name__ == "__main__":
    if len(sys.argv) < 4 or any(fault not in FAULTS for fault in sys.argv[3:]):
        print(f"usage: spare_faults.py IN_DB OUT_DB {{{','.join(FAULTS)}}}...")
        sys.exit(2)
    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None:
        print(f"cannot read {sys.argv[1]}")
        sys.exit(2)
    block = db.getChip().getBlock()
    for fault in sys.argv[3:]:
        FAULTS[fault](block, block.getDbUnitsPerMicron())
        print(f"{fault} written")
    odb.write_db(db, sys.argv[2])
