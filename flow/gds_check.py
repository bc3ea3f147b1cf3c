# ==============================================================================
# gds_check.py
# Via count of the streamed GDS against its DEF
# ==============================================================================
# Run as: klayout -zz -r gds_check.py -rd gds_file=FILE -rd def_file=FILE
# A GDS streamed with the LEF files out of reach keeps its cells and loses
# its vias, with warnings only, so the vias are counted on both sides.

import re
import sys

import pya

keywords = {"RECT", "MASK", "NEW", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "USE"}

# ------------------------------------------------------------------------------
# Vias in the DEF's signal nets
# ------------------------------------------------------------------------------
signal_vias = 0
section = None
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] in ("NETS", "SPECIALNETS") and len(words) >= 2:
            section = words[0]
            continue
        if words[0] == "END" and len(words) >= 2 and words[1] == section:
            section = None
            continue
        if section == "NETS":
            for name in re.findall(r"\)\s+([A-Za-z_][\w\[\]]*)", line):
                if name not in keywords:
                    signal_vias += 1

# ------------------------------------------------------------------------------
# Vias in the GDS top cell
# ------------------------------------------------------------------------------
layout = pya.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["skipper_rsu"]:
    print("gds_check: FAIL top cells are %s, expected skipper_rsu" % tops)
    sys.exit(1)

top = layout.cell("skipper_rsu")
gds_vias = 0
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.upper().startswith("VIA"):
        gds_vias += instance.size()

print("gds_check: %d vias in the DEF's signal nets, %d via instances in the GDS top cell"
      % (signal_vias, gds_vias))
if signal_vias == 0 or gds_vias < signal_vias:
    print("gds_check: FAIL the GDS holds fewer vias than the DEF's signal nets")
    sys.exit(1)
print("gds_check: PASS")
