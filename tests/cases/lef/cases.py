#!/usr/bin/env python3
"""usage: cases.py FOLDER"""

import os
import sys

HEAD = """# abstract of the cases' block
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
"""

PINS = {
    "clk": """  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.196500 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  30.06 0 30.2 0.49 ;
    END
  END clk
""",
    "data[0]": """  PIN data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.056700 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  0 39.97 0.3 40.27 ;
    END
  END data[0]
""",
    "result": """  PIN result
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.445500 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  70.08 79.51 70.22 80 ;
    END
  END result
""",
    "VGND": """  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  10 9.2 90 10.8 ;
        RECT  10 29.2 90 30.8 ;
    END
  END VGND
""",
}

OBS = """  OBS
    LAYER met1 ;
     RECT  0 0 100 80 ;
    LAYER met2 ;
     RECT  0 0 100 80 ;
  END
"""

TAIL = """END block
END LIBRARY
"""


def lef(pins=None, obs=OBS, head=HEAD, tail=TAIL):
    pins = PINS if pins is None else pins
    return head + "".join(pins.values()) + obs + tail


def edited(name, old, new):
    pins = dict(PINS)
    assert old in pins[name]
    pins[name] = pins[name].replace(old, new)
    return lef(pins)


def main():
    folder = sys.argv[1]

    def write(name, text):
        with open(os.path.join(folder, name), "w") as out:
            out.write(text)

    good = lef()
    write("good.lef", good)

    # written otherwise, drawn the same
    reordered = dict(reversed(list(PINS.items())))
    reordered["clk"] = PINS["clk"].replace("RECT  30.06 0 30.2 0.49", "RECT  30.200 0.490 30.060 0.000")
    write("reordered.lef", lef(reordered))
    write("antenna.lef", edited("clk", "0.196500", "0.392000"))
    write("obs.lef", lef(obs=OBS.replace("    LAYER met2 ;\n     RECT  0 0 100 80 ;\n",
                                         "    LAYER met2 ;\n     RECT  0 0 50 80 ;\n     RECT  50 0 100 80 ;\n"
                                         "    LAYER met3 ;\n     RECT  20 20 40 40 ;\n")))

    # outline and pins that differ
    write("moved.lef", edited("clk", "RECT  30.06 0 30.2 0.49", "RECT  30.061 0 30.201 0.49"))
    write("size.lef", good.replace("SIZE 100 BY 80 ;", "SIZE 100 BY 80.5 ;"))
    write("class.lef", good.replace("CLASS BLOCK ;", "CLASS COVER ;"))
    write("origin.lef", good.replace("  SIZE 100 BY 80 ;\n", "  ORIGIN 0 0 ;\n  SIZE 100 BY 80 ;\n"))
    write("symmetry.lef", good.replace("  SIZE 100 BY 80 ;\n", "  SIZE 100 BY 80 ;\n  SYMMETRY X Y ;\n"))
    write("missing.lef", lef({name: text for name, text in PINS.items() if name != "data[0]"}))
    write("extra.lef", lef(dict(PINS, spare=PINS["data[0]"].replace("data[0]", "spare"))))
    write("direction.lef", edited("result", "DIRECTION OUTPUT", "DIRECTION INOUT"))
    write("use.lef", edited("clk", "USE SIGNAL", "USE CLOCK"))
    write("layer.lef", edited("result", "LAYER met2 ;", "LAYER met3 ;"))
    write("stripe.lef", edited("VGND", "        RECT  10 29.2 90 30.8 ;\n", ""))

    # files that can't be read
    write("no_macro.lef", HEAD.split("MACRO")[0] + "END LIBRARY\n")
    write("no_pin.lef", lef(pins={}))
    write("two_macros.lef", good.replace("END LIBRARY\n", "") + "MACRO other\n  CLASS BLOCK ;\nEND other\nEND LIBRARY\n")
    write("garbage.lef", edited("clk", "    USE SIGNAL ;\n", "    USE SIGNAL ;\n    SOMETHING ELSE\n"))
    write("split.lef", edited("clk", "RECT  30.06 0 30.2 0.49 ;", "RECT  30.06 0\n          30.2 0.49 ;"))
    write("truncated.lef", good[:good.index("  END data[0]")])
    write("empty.lef", "")


if __name__ == "__main__":
    main()
