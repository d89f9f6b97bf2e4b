#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# dense_layout.py          Small placed DEF at a given cell share
# ----------------------------------------------------------------------------

import sys

# One 1 kbyte SRAM (479.78 x 397.5 um) in a core of 300 rows of 1,200 sites
# (552 x 816 um), with scan flops of 12.88 x 2.72 um filling the given share
# of the rest.
ROWS = 300
SITES = 1200
MACRO_AREA = 479.78 * 397.5
FLOP_AREA = 12.88 * 2.72


def main():
    if len(sys.argv) != 3:
        print("usage: dense_layout.py DEF SHARE")
        return 1
    share = float(sys.argv[2])
    core = ROWS * 2.72 * SITES * 0.46
    flops = round(share * (core - MACRO_AREA) / FLOP_AREA)

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dense ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {SITES * 460 + 20000} {ROWS * 2720 + 20000} ) ;"]
    for row in range(ROWS):
        orient = "FS" if row % 2 else "N"
        lines.append(f"ROW ROW_{row} unithd 10000 {10000 + 2720 * row} {orient} "
                     f"DO {SITES} BY 1 STEP 460 0 ;")
    lines.append(f"COMPONENTS {flops + 1} ;")
    lines.append("    - u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 10000 10000 ) N ;")
    per_row = SITES // 28
    for index in range(flops):
        row = 150 + index // per_row
        x = 10000 + 12880 * (index % per_row)
        lines.append(f"    - u_flop_{index} sky130_fd_sc_hd__sdfrtp_4 + PLACED "
                     f"( {x} {10000 + 2720 * (row % ROWS)} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    with open(sys.argv[1], "w") as out:
        out.write("\n".join(lines))

    # Its netlist, with plain flops that the outline counts as scan flops
    netlist = ["module dense ();", "  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro ();"]
    netlist += [f"  sky130_fd_sc_hd__dfrtp_4 u_flop_{index} ();" for index in range(flops)]
    netlist += ["endmodule", ""]
    with open(sys.argv[1].removesuffix(".def") + ".v", "w") as out:
        out.write("\n".join(netlist))
    print(f"dense_layout: {flops} flops in {sys.argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
