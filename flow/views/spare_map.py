# Spare cell map of a level

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the spare components
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
start = text.index("\nCOMPONENTS")
components = text[start:text.index("END COMPONENTS", start)]
spares = {}
for name, master, x, y, orient in re.findall(
        r"-\s+(spare_\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components, re.S):
    spares[name] = [master, int(x) / units, int(y) / units, orient, ""]
if not spares:
    print(f"spare map: no spare cell in {args.def_file}")
    sys.exit(1)

# Find each spare's nets
# A free spare has all its pins on its module's tie nets. One that took a function in a metal-only change is
# named by the net that its output drives.
tie_net = re.compile(r"spare_m\d\d_low\d+$")
outputs = {"X", "Y", "Q", "L_LO", "L_HI"}
pins = {name: {} for name in spares}
start = text.index("\nNETS")
for entry in text[start:text.index("END NETS", start)].split(";"):
    match = re.match(r"\s*-\s+(\S+)", entry)
    if not match:
        continue
    net = match.group(1).replace("\\", "")
    for instance, pin in re.findall(r"\(\s*(spare_\S+)\s+(\S+)\s*\)", entry):
        if instance in pins:
            pins[instance][pin] = net
for name, row in spares.items():
    nets = pins[name]
    functional = {pin: net for pin, net in nets.items() if not tie_net.match(net)}
    if functional:
        output = [net for pin, net in functional.items() if pin in outputs]
        row[4] = ""
        row.append(f"drives {output[0]}" if output else "inputs only")
    else:
        row[4] = next(iter(nets.values()), "")
        row.append("free")
untied = [name for name, row in spares.items() if not row[4] and row[5] == "free"]
if untied:
    print(f"spare map: {len(untied)} free spare cells on no net, first {untied[0]}")
    sys.exit(1)

# Write one row a cell
with open(args.out, "w") as out:
    out.write(f"# Spare cells of {args.level}, written by flow/views/spare_map.py from its routed DEF\n")
    out.write("level,module,instance,master,x_um,y_um,orientation,tie_net,use\n")
    for name in sorted(spares):
        master, x, y, orient, net, use = spares[name]
        module = name.split("_")[1]
        out.write(f"{args.level},{module},{name},{master},{x:.2f},{y:.2f},{orient},{net},{use}\n")
modules = len({name.split("_")[1] for name in spares})
taken = sum(1 for row in spares.values() if row[5] != "free")
print(f"spare map: {args.level}, {len(spares)} spare cells in {modules} modules, {taken} of them carry a function")
