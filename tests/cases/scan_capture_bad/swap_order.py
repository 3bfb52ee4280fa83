# =============================================================================
# swap_order.py : scan description with two neighbours swapped
# =============================================================================

import json
import sys

if len(sys.argv) != 5:
    sys.exit("swap_order: usage: swap_order.py DESCRIPTION OUTPUT CHAIN POSITION")
source, output, chain_index, position = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

with open(source) as file:
    description = json.load(file)
chain = next(chain for chain in description["chains"] if chain["index"] == chain_index)
order = chain["order_from_scan_in"]
if not 0 <= position < len(order) - 1:
    sys.exit(f"swap_order: no position {position} and {position + 1} in chain {chain_index}")

order[position], order[position + 1] = order[position + 1], order[position]
with open(output, "w") as file:
    json.dump(description, file, indent=2)
print(f"swap_order: chain {chain_index} swaps {order[position + 1]} and {order[position]}")
