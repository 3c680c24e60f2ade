import os
import sys

import odb
from openroad import Tech

# A small placed database with the scan ports of a partition, its flops
# tied as the scan swap leaves them, written to FOLDER/4_place.odb.
folder, case = sys.argv[1], sys.argv[2]
os.makedirs(folder, exist_ok=True)
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

tech = Tech()
tech.readLef(platform + "/lef/asap7_tech_1x_201209.lef")
tech.readLef(platform + "/lef/asap7sc7p5t_28_L_1x_220121a.lef")
db = tech.getDB()
chip = odb.dbChip_create(db, db.getTech())
block = odb.dbBlock_create(chip, "stitch_case")
dbu = block.getDbUnitsPerMicron()
block.setDieArea(odb.Rect(0, 0, 30 * dbu, 20 * dbu))
block.setCoreArea(odb.Rect(dbu, dbu, 29 * dbu, 19 * dbu))
pin_layer = db.getTech().findLayer("M6")


def master(name):
    return db.findMaster(name + "_ASAP7_75t_L")


def net(name):
    return block.findNet(name) or odb.dbNet_create(block, name)


def port(name, direction, y_um):
    bterm = odb.dbBTerm_create(net(name), name)
    bterm.setIoType(direction)
    pin = odb.dbBPin_create(bterm)
    y = int(y_um * dbu)
    odb.dbBox_create(pin, pin_layer, 0, y - 12, 48, y + 12)
    pin.setPlacementStatus("PLACED")
    return bterm


def cell(kind, name, x_um, y_um, pins):
    inst = odb.dbInst_create(block, master(kind), name)
    inst.setLocation(int(x_um * dbu), int(y_um * dbu))
    inst.setPlacementStatus("PLACED")
    for pin, net_name in pins.items():
        inst.findITerm(pin).connect(net(net_name))
    return inst


# PORTS
port("clk", "INPUT", 10)
port("scan_en", "INPUT", 4)
for bit in range(4):
    port("scan_in[%d]" % bit, "INPUT", 4.5 + bit)
    port("scan_out[%d]" % bit, "OUTPUT", 8.5 + bit)
cell("TIELOx1", "scan_tie_lo", 2, 1.08, {"L": "scan_tie_lo"})
cell("TIELOx1", "constant", 2, 1.35, {"L": "constant_lo"})
for bit in range(4):
    cell("BUFx2", "out_buffer%d" % bit, 1.5, 8.5 + bit, {"A": "constant_lo", "Y": "scan_out[%d]" % bit})
cell("BUFx4", "clock_buffer", 14, 10, {"A": "clk", "Y": "clock_root"})


def flop(name, x_um, y_um, data):
    return cell("SDFHx1", name, x_um, y_um, {"CLK": "clock_root", "D": data, "SE": "scan_en", "SI": "scan_tie_lo",
                                              "QN": name + "_q"})


# FLOPS
# A shift register on a grid of 8 columns and 4 rows, each synchronizer's
# first stage feeding its second through an inverter. The case with
# synchronizers only must fail to stitch, because every chain then ends on
# one of them.
plain = 0 if case == "synchronizers_only" else 32
synchronizers = 3 if case == "synchronizers_only" else 2
data = "constant_lo"
for index in range(plain):
    name = "bit%d_reg" % index
    flop(name, 4 + 3 * (index % 8), 2 + 4 * (index // 8), data)
    data = name + "_q"
for index in range(synchronizers):
    first = "u_sync%d.stage1_reg" % index
    second = "sync%d_reg" % index
    flop(first, 26, 2 + 4 * index, "constant_lo")
    cell("INVx1", "sync%d_inverter" % index, 27, 3 + 4 * index, {"A": first + "_q", "Y": "sync%d_d" % index})
    flop(second, 26, 4 + 4 * index, "sync%d_d" % index)

# BAD CHAINS
# Stitched by hand: chain 0 ends on a first stage, chain 1 is three times as
# long as the others, and chain 2 takes a flop on a second clock.
if case == "misstitched":
    port("reg_clk", "INPUT", 16)
    flop("reg_bit_reg", 20, 18, "constant_lo").findITerm("CLK").connect(net("reg_clk"))
    chains = [["bit%d_reg" % index for index in range(4)] + ["u_sync0.stage1_reg"],
              ["bit%d_reg" % index for index in range(4, 19)],
              ["bit%d_reg" % index for index in range(19, 24)] + ["reg_bit_reg"],
              ["bit%d_reg" % index for index in range(24, 32)] + ["sync0_reg", "u_sync1.stage1_reg", "sync1_reg"]]
    for bit, names in enumerate(chains):
        previous = "scan_in[%d]" % bit
        for name in names:
            scan_input = block.findInst(name).findITerm("SI")
            scan_input.disconnect()
            scan_input.connect(net(previous))
            previous = name + "_q"
        block.findInst("out_buffer%d" % bit).findITerm("A").connect(net(previous))
    odb.dbInst_destroy(block.findInst("scan_tie_lo"))

odb.write_db(db, folder + "/4_place.odb")
