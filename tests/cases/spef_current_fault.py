#!/usr/bin/env python3
# ============================================================================
# spef_current_fault.py : the ECO's parasitic filter on good and bad inputs
# ============================================================================
# Usage: python3 tests/cases/spef_current_fault.py
#
# Runs flow/top/spef_current.py on a two-net SPEF:
#   same       the database's pins match the file: both nets are kept
#   split      one net has a new pin: it is dropped and listed as changed,
#              and a net that the file lacks is listed as new
#   escaped    a net whose name has escaped brackets gains a pin, and a
#              new one appears: both are listed by the database's own
#              names, escapes included, which the ECO looks up as given
#   unparsed   a connection line cut short: the script must stop with an
#              error and a non-zero exit
#   unmapped   a pin whose instance is not in the name map: it must stop
# Exits 1 if any case does not behave so.

import os
import subprocess
import sys
import tempfile

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
SCRIPT = os.path.join(ROOT, "flow", "top", "spef_current.py")

SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "toy"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []

*NAME_MAP
*1 n1
*2 n2
*3 u_a\\[0\\]
*4 u_b

*D_NET *1 0.001
*CONN
*I *3:Y O *D BUFx2_ASAP7_75t_R
*I *4:A I *D BUFx2_ASAP7_75t_R
*CAP
1 *3:Y 0.0005
2 *4:A 0.0005
*RES
1 *3:Y *4:A 10
*END

*D_NET *2 0.001
*CONN
*P out O
*I *4:Y O *D BUFx2_ASAP7_75t_R
*CAP
1 *4:Y 0.001
*END
"""


def run(folder, spef_text, pins_text):
    spef = os.path.join(folder, "in.spef")
    pins = os.path.join(folder, "pins.tsv")
    out = os.path.join(folder, "out.spef")
    listed = os.path.join(folder, "list.tsv")
    with open(spef, "w") as handle:
        handle.write(spef_text)
    with open(pins, "w") as handle:
        handle.write(pins_text)
    result = subprocess.run([sys.executable, SCRIPT, spef, pins, out, listed],
                            capture_output=True, text=True)
    kept = listing = ""
    if result.returncode == 0:
        kept = open(out).read()
        listing = open(listed).read()
    return result, kept, listing


def main():
    same_pins = "n1\tu_a\\[0\\]:Y\tu_b:A\nn2\tu_b:Y\tout\n"
    split_pins = "n1\tu_a\\[0\\]:Y\tu_b:A\tu_c:A\nn2\tu_b:Y\tout\nn3\tu_c:Y\tu_d:A\n"
    escaped_pins = ("n1\tu_a\\[0\\]:Y\tu_b:A\nn\\[2\\]\tu_b:Y\tout\tu_e:A\n"
                    "m\\[0\\]\tu_e:Y\tu_f:A\n")
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        cases = []
        result, kept, listing = run(folder, SPEF, same_pins)
        cases.append(("same", result.returncode == 0 and kept.count("*D_NET") == 2
                      and listing == ""))
        result, kept, listing = run(folder, SPEF, split_pins)
        cases.append(("split", result.returncode == 0 and kept.count("*D_NET") == 1
                      and "*D_NET *2" in kept and listing == "n1\tchanged\nn3\tnew\n"))
        escaped_spef = SPEF.replace("*2 n2", "*2 n\\[2\\]")
        result, kept, listing = run(folder, escaped_spef, escaped_pins)
        cases.append(("escaped", result.returncode == 0 and kept.count("*D_NET") == 1
                      and listing == "n\\[2\\]\tchanged\nm\\[0\\]\tnew\n"))
        result, kept, listing = run(folder, SPEF.replace("*I *4:A I *D", "*I"), same_pins)
        cases.append(("unparsed", result.returncode != 0 and "unparsed" in result.stderr))
        result, kept, listing = run(folder, SPEF.replace("*I *4:Y O", "*I *9:Y O"), same_pins)
        cases.append(("unmapped", result.returncode != 0 and "name map" in result.stderr))
        for label, ok in cases:
            print(f"{label:9} {'as expected' if ok else 'NOT AS EXPECTED'}")
            failures += 0 if ok else 1
    if failures:
        print(f"spef_current_fault: {failures} case(s) not as expected")
        return 1
    print("spef_current_fault: every case as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
