# Spoiled copies of a level's views and inputs

import argparse
import hashlib
import os
import re
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["views", "inputs"])
parser.add_argument("--level", required=True)
parser.add_argument("--source", required=True, help="the level's views, or the inputs that make views copied")
parser.add_argument("--database-netlist", help="the netlist written afresh from the database, for views")
parser.add_argument("--block-views", help="the block's abstract and models, for the top's inputs")
parser.add_argument("--out", required=True)
args = parser.parse_args()

level = args.level
expected = []


def rewrite(name, change):
    path = os.path.join(args.out, name)
    times = os.stat(path)
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(change(text))
    os.utime(path, ns=(times.st_atime_ns, times.st_mtime_ns))


def plant(reason, action):
    expected.append(reason)
    print(f"spoiled: {action}")


# Remove the first bus bit from the LEF
def drop_pin(text):
    match = re.search(r"^  PIN (\S+\[\d+\])\n.*?^  END \1\n", text, re.S | re.M)
    plant(f"{match.group(1)} is in the netlist but not in {level}.lef", f"{match.group(1)} removed from {level}.lef")
    return text[:match.start()] + text[match.end():]


# Turn the first scalar input of the typical model into an output
def flip_direction(text):
    match = re.search(r'pin\("([^"\[]+)"\) \{\s*direction : (input);', text)
    plant(f"{match.group(1)} is output in {level}_typ.lib and input in the netlist",
          f"{match.group(1)} turned to an output in {level}_typ.lib")
    return text[:match.start(2)] + "output" + text[match.end(2):]


# Add a sourced helper, a variable and a computed value to the func constraints
def add_tcl(text):
    lines = text.splitlines()
    planted = {
        "source /opt/signoff/sdc.tcl": "sources a file, names a machine path",
        "set_load $port_load [get_ports {clk}]": "reads a variable",
        "set_input_delay [expr {6.51 / 2}] -clock [get_clocks {clk}] [get_ports {clk}]": "calls expr",
    }
    for line, problem in planted.items():
        lines.append(line)
        plant(f"{level}_func.sdc:{len(lines)} {problem}", f"line {len(lines)} of {level}_func.sdc, {line}")
    return "\n".join(lines) + "\n"


# Drop the first cell instance from the database's netlist
def drop_instance(text):
    match = re.search(r"^ sg13g2_\S+ (\S+) \(.*?\);\n", text, re.S | re.M)
    plant(f"{level}.v differs from the netlist written afresh", f"{match.group(1)} removed from the database's netlist")
    return text[:match.start()] + text[match.end():]


def zero_sum(text, path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        sha.update(handle.read())
    return text.replace(sha.hexdigest(), "0" * 64)


shutil.rmtree(args.out, ignore_errors=True)
if args.kind == "views":
    shutil.copytree(args.source, args.out, ignore=shutil.ignore_patterns("*.gds", "*.spef"))
    shutil.copy2(args.database_netlist, os.path.join(args.out, "database.v"))
    rewrite(f"{level}.lef", drop_pin)
    rewrite(f"{level}_typ.lib", flip_direction)
    rewrite(f"{level}_func.sdc", add_tcl)
    rewrite("database.v", drop_instance)
else:
    shutil.copytree(args.source, args.out)
    odb = os.path.join(args.out, "final.odb")
    rewrite("signoff/report.json", lambda text: zero_sum(text, os.path.join(args.out, "final.def")))
    plant("were extracted from another final.def", "sign-off's sum of final.def cleared")
    if args.block_views:
        # Age the database below its floorplan stamp and clear the block's abstract from that stamp
        stamp = os.path.join(args.out, "stamps", "floorplan.sha")
        lef = os.path.join(args.block_views, "msdd_detector.lef")
        rewrite("stamps/floorplan.sha", lambda text: zero_sum(text, lef))
        plant(f"does not hold the sum of {lef}", "the block abstract's sum cleared from the floorplan stamp")
        os.utime(odb, ns=(os.stat(stamp).st_atime_ns, os.stat(stamp).st_mtime_ns - 10**9))
        plant("final.odb is older than", "final.odb aged below the floorplan stamp")
    else:
        # Age the netlist below the database and clear the database from the abstract stamp
        netlist = os.path.join(args.out, "final.v")
        os.utime(netlist, ns=(os.stat(odb).st_atime_ns, os.stat(odb).st_mtime_ns - 10**9))
        plant("final.v is older than", "final.v aged below final.odb")
        rewrite("stamps/abstract.sha", lambda text: zero_sum(text, odb))
        plant("the abstract stamp does not hold the sum of final.odb", "the sum of final.odb cleared from the abstract stamp")

with open(os.path.join(args.out, "expected.txt"), "w") as handle:
    handle.write("\n".join(expected) + "\n")
