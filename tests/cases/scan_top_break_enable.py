# ============================================================================
# scan_top_break_enable.py  --  deliberate test bug: partition scan enable cut
# ============================================================================

# Ties the scan enable of one scan flop low in a copy of a partition
# netlist, so the assembled chain still traces end to end but loses its
# data in shift.
import re
import sys

source, broken = sys.argv[1], sys.argv[2]
text = open(source).read()

# First scan flop by name
flops = re.findall(r"^\s*(SDFH\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)
if not flops:
    sys.exit(f"no scan flop in {source}")
master, victim = sorted(flops, key=lambda flop: flop[1])[0]

# Enable to a tie cell
start = re.search(rf"^\s*{master}\s+{re.escape(victim)}\s*\(", text, re.M).start()
end = text.index(";", start)
instance, count = re.subn(r"\.SE\s*\([^)]*\)", ".SE(scan_break_low)", text[start:end], count=1)
if count != 1:
    sys.exit(f"no scan enable on {victim}")
text = text[:start] + instance + text[end:]
text = text.replace("\n wire ", "\n wire scan_break_low;\n wire ", 1)
text = text.replace("\nendmodule", "\n TIELOx1_ASAP7_75t_R scan_break_tie (.L(scan_break_low));\nendmodule", 1)

open(broken, "w").write(text)
print(f"scan enable of {victim.strip()} tied low")
