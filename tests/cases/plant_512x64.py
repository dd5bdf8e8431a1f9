#!/usr/bin/env python3
"""Writes a small netlist, LEF and GDS that name the withdrawn 512x64 SRAM, for the hand-off check to refuse."""

import os
import sys

import klayout.db as db

MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def main(folder):
    os.makedirs(folder, exist_ok=True)

    with open(os.path.join(folder, "ppc_top.v"), "w") as netlist:
        netlist.write("module ppc_top (clk);\n  input clk;\n  %s u_fifo (.A_CLK(clk));\nendmodule\n" % MACRO)

    with open(os.path.join(folder, "ppc_top.lef"), "w") as lef:
        lef.write("VERSION 5.8 ;\nMACRO %s\n  CLASS BLOCK ;\n  SIZE 10 BY 10 ;\nEND %s\nEND LIBRARY\n" % (MACRO, MACRO))

    layout = db.Layout()
    layout.dbu = 0.001
    macro = layout.create_cell(MACRO)
    macro.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 10000, 10000))
    top = layout.create_cell("ppc_top")
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Point(0, 0))))
    layout.write(os.path.join(folder, "ppc_top.gds"))

    print("plant_512x64: netlist, LEF and GDS naming %s in %s" % (MACRO, folder))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
