import re
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0
STANDING = 220.0


def fail(message):
    print(f"ANTENNA FAIL: {message}")
    sys.exit(1)


try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read {sys.argv[1]}: {error}")
if root.find("categories") is None or root.find("items") is None:
    fail(f"{sys.argv[1]} has no categories or items")

# GATES
# The deck reports a gate once for each metal above the one that broke it,
# with the cumulative ratio up to each metal. A gate is judged on the highest.
gates = {}
for item in root.find("items"):
    category = item.findtext("category", "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    polygon = next((value for value in values if value.startswith("polygon: ")), None)
    sums = [float(match.group(1)) for value in values
            for match in [re.match(r"\[#sum_\w+\] float: ([-+\d.eE]+)$", value)] if match]
    if polygon is None or not sums:
        fail(f"unparsed item in {category}: {values}")
    gates[polygon] = max(gates.get(polygon, 0.0), max(sums))

over = sorted(((ratio, polygon) for polygon, ratio in gates.items() if ratio > STANDING), reverse=True)
standing = sorted(ratio for ratio in gates.values() if LIMIT < ratio <= STANDING)
print(f"gates reported: {len(gates)}, over {STANDING:.0f}: {len(over)}, "
      f"between {LIMIT:.0f} and {STANDING:.0f}: {len(standing)}"
      + (f", highest {max(gates.values()):.1f}" if gates else ""))
for ratio, polygon in over[:20]:
    corner = polygon.removeprefix("polygon: (").split(";")[0]
    print(f"  {ratio:8.1f} at ({corner}) um")
if over:
    print("ANTENNA FAIL")
    sys.exit(1)
print("ANTENNA PASS")
