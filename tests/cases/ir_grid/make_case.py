"""A case that the drop check must reject: one block fed down a long strap.

It writes, into the folder given, a DEF with one 1,000 um TopMetal2 strap of
VDD, 10 um wide, fed at its west end; a hardened block (its own LEF, CLASS
BLOCK) whose 10 um TopMetal1 supply pin meets the strap's east end through
one TopVia2 array; a power file that gives the block 120 mW and a report of
the block's own run with a drop of 0.1 %, and the sources file.

At 1.2 V the block draws 100 mA, which crosses the whole strap: 0.0145 ohm
per square (the kit's TopMetal2) times 100 squares is 1.45 ohm, 145 mV; the
16 cuts of 2.2 ohm add 14 mV, and the pin, 10 squares of TopMetal1 at 0.021
ohm with the load spread along it, about 10 mV more. The drop at the far end
of the pin is about 169 mV, 14.0 % of the supply, far over the top's share.
The technology LEF is the kit's, read where it is installed.

Usage: python make_case.py FOLDER
"""

import json
import os
import sys

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)

with open(os.path.join(folder, "block.lef"), "w") as stream:
    stream.write("""VERSION 5.8 ;
MACRO case_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 100 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 45 0 55 100 ;
    END
  END VDD
END case_block
END LIBRARY
""")

with open(os.path.join(folder, "case.def"), "w") as stream:
    stream.write("""VERSION 5.8 ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 200000 ) ;
VIAS 1 ;
    - case_via + VIARULE viagen67 + CUTSIZE 900 900 + LAYERS TopMetal1 TopVia2 TopMetal2 + CUTSPACING 1060 1060 + ENCLOSURE 1110 500 500 1450 + ROWCOL 4 4 ;
END VIAS
COMPONENTS 1 ;
    - u_block case_block + FIXED ( 950000 0 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 0 5000 ) ( 1000000 5000 )
      NEW TopMetal2 0 + SHAPE STRIPE ( 1000000 5000 ) case_via ;
END SPECIALNETS
END DESIGN
""")

with open(os.path.join(folder, "power.tsv"), "w") as stream:
    stream.write("instance\ttotal_w\n")
    stream.write("u_block\t0.120\n")

with open(os.path.join(folder, "block_report.json"), "w") as stream:
    json.dump({"checks": {"power": {"figures": {"power_mw": {"value": 120.0}}},
                          "ir": {"items": [{"name": "drop/VDD", "text": "0.1 %"}]}}}, stream)

with open(os.path.join(folder, "sources.toml"), "w") as stream:
    stream.write('[power]\nsources.VDD = [["TopMetal2", 0.0, 5.0]]\n')
print(f"ir-grid case written to {folder}")
