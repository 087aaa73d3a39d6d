# Write the except list of the ECO's [frozen] table
#
# Usage: python3 flow/scripts/eco_frozen_except.py REMOVED_TXT
# REMOVED_TXT is the ECO's list of removed gates (build/rems_trig_eco/removed.txt: name and master per line). The
# list names each gate as the frozen check prints it (hierarchy with '.'), sorted, and then the patterns of the new
# flip-flops, which the check counts as new clock sinks. Names with a glob character are refused, since the check
# reads each entry as a pattern.
import sys

if len(sys.argv) != 2:
    sys.exit("usage: eco_frozen_except.py REMOVED_TXT")
try:
    lines = open(sys.argv[1]).read().split("\n")
except OSError as error:
    sys.exit(f"eco_frozen_except: FAIL {error}")
names = []
for line in lines:
    if not line.strip():
        continue
    words = line.split()
    if len(words) != 2:
        sys.exit(f"eco_frozen_except: FAIL unparsed line: {line}")
    name = words[0].replace("\\", "").replace("/", ".")
    if any(char in name for char in "*?[]"):
        sys.exit(f"eco_frozen_except: FAIL {name} holds a glob character")
    names.append(name)
if not names:
    sys.exit("eco_frozen_except: FAIL no removed gate listed")
flops = ["u_core_regs.holdoff*", "u_pattern_trigger.holdoff_left*", "u_pattern_trigger.commit_delay*"]
entries = [f'"{name}"' for name in flops + sorted(names)]
print("except = [")
for start in range(0, len(entries), 4):
    print("  " + ", ".join(entries[start:start + 4]) + ",")
print("]")
