# deliberate test bug: the zoom copy's gated clock nets get a thousand times their wire resistance at the slow corner
set -e
parasitics=build/flow/checks/base/parasitics/ss_100C_1v60.spef
python3 - $parasitics <<'SCRIPT'
import re
import sys

path = sys.argv[1]
lines = open(path).read().split("\n")
names = {}
for line in lines:
    match = re.match(r"\*(\d+) (\S+)$", line)
    if match:
        names[match.group(1)] = match.group(2)

scaled = 0
inside = False
section = ""
for index, line in enumerate(lines):
    if line.startswith("*D_NET "):
        number = line.split()[1].lstrip("*")
        inside = re.match(r"clknet_\w*u_zoom_config_", names.get(number, "")) is not None
        section = ""
    elif line.startswith("*"):
        section = line.split()[0]
    elif inside and section == "*RES" and line.strip():
        words = line.split()
        words[-1] = "%g" % (float(words[-1]) * 1000)
        lines[index] = " ".join(words)
        scaled += 1
if scaled == 0:
    sys.exit("copy_clock_late: no wire of the zoom copy's clock nets found")
open(path, "w").write("\n".join(lines))
print("copy_clock_late: %d resistors scaled" % scaled)
SCRIPT
