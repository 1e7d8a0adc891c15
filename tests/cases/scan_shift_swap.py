# =============================================================================
# scan_shift_swap.py     Netlist with two SI connections of one chain swapped
# =============================================================================
# Usage: python3 tests/cases/scan_shift_swap.py NETLIST CHAIN_LIST OUTPUT
#
# Flops 100 and 103 of chain 5 exchange their SI nets. The chain then skips
# flops 100 to 102, which close into a loop of their own, so it is three
# flops short. scripts/scan_shift.sh must fail on the result.

import re
import sys

CHAIN = 5
POSITIONS = (100, 103)

netlist_path, chain_list_path, output_path = sys.argv[1:4]

names = {}
chain = None
with open(chain_list_path) as chain_list:
    for line in chain_list:
        fields = line.split()
        if fields[:1] == ["chain"]:
            chain = int(fields[1])
        elif fields[:1] == ["flop"] and chain == CHAIN and int(fields[1]) in POSITIONS:
            names[int(fields[1])] = fields[3]
if len(names) != len(POSITIONS):
    sys.exit(f"chain {CHAIN} has no flops at {POSITIONS} in {chain_list_path}")

with open(netlist_path) as netlist:
    text = netlist.read()

# Each instance statement, from its name to the closing parenthesis
connections = {}
for position, name in names.items():
    identifier = re.escape(name) if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else re.escape("\\" + name + " ")
    statement = re.search(r"\s" + identifier + r"\s*\(.*?\);", text, re.S)
    if statement is None:
        sys.exit(f"{name} not found in {netlist_path}")
    pin = re.search(r"\.SI\((\\\S+ |[^\s()]+)\)", statement.group(0))
    if pin is None:
        sys.exit(f"{name} has no SI connection in {netlist_path}")
    connections[position] = (statement.start() + pin.start(1), statement.start() + pin.end(1), pin.group(1))

first, second = POSITIONS
edits = sorted([(connections[first][0], connections[first][1], connections[second][2]),
                (connections[second][0], connections[second][1], connections[first][2])], reverse=True)
for start, end, net in edits:
    text = text[:start] + net + text[end:]

with open(output_path, "w") as output:
    output.write(text)
print(f"chain {CHAIN}: SI of {names[first]} and {names[second]} exchanged")
