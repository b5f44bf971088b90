import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

macro = re.search(r"MACRO bondpad_70x70\n.*?END bondpad_70x70\n", text, re.S)
port = re.search(r"(  PIN pad\n.*?    PORT\n)(.*?)(    END\n  END pad\n)", macro.group(0), re.S)
layers = re.findall(r"      LAYER (\S+) ;\n        RECT ([^;]+);\n", port.group(2))
if [name for name, _ in layers] != ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]:
    sys.exit(f"bondpad_lef: unexpected pin layers {layers} in {source}")

# The kit's view draws the pin on every metal from Metal2 up, and the extractor takes each of these
# stacked plates of one pin for a capacitor of its own (1.6 pF on every pad net). The pin keeps
# TopMetal2, where the port is drawn, and the plates below become obstructions, so that routing
# still keeps clear of them.
pin = "".join(f"      LAYER {name} ;\n        RECT {rect};\n" for name, rect in layers if name == "TopMetal2")
lower = "".join(f"    LAYER {name} ;\n      RECT {rect};\n" for name, rect in layers if name != "TopMetal2")
body = macro.group(0).replace(port.group(0), port.group(1) + pin + port.group(3))
if "  OBS\n" not in body:
    sys.exit(f"bondpad_lef: no OBS section in {source}")
body = body.replace("  OBS\n", "  OBS\n" + lower, 1)

open(target, "w").write(text.replace(macro.group(0), body))
