import json
import re
import sys

stat_file, liberty = sys.argv[1], sys.argv[2]

areas = {}
cell = None
with open(liberty) as handle:
    for line in handle:
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))

stat = json.load(open(stat_file))
counts = {}
for module in stat["modules"].values():
    for name, count in module.get("num_cells_by_type", {}).items():
        counts[name] = counts.get(name, 0) + count

# Scan flops of the same footprint replace every flop in the flow
scan_twin = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
             "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}

cells = sum(count for name, count in counts.items() if name in areas)
buffers = sum(count for name, count in counts.items() if name.startswith("sg13g2_buf_"))
flops = sum(count for name, count in counts.items() if name in scan_twin or name.startswith("sg13g2_sdf"))
gates = counts.get("sg13g2_slgcp_1", 0)
macros = {name: count for name, count in counts.items() if name not in areas}
area = sum(areas[name] * count for name, count in counts.items() if name in areas)
buffer_area = sum(areas[name] * count for name, count in counts.items() if name.startswith("sg13g2_buf_"))
scan_area = sum((areas[scan_twin[name]] - areas[name]) * count for name, count in counts.items() if name in scan_twin)

print(f"cells                      {cells}")
print(f"cells without buffers      {cells - buffers}")
print(f"buffers                    {buffers}")
print(f"flops                      {flops}")
print(f"clock gates                {gates}")
print(f"cell area um2              {area:.1f}")
print(f"without buffers um2        {area - buffer_area:.1f}")
print(f"with scan flops um2        {area - buffer_area + scan_area:.1f}")
for name, count in sorted(macros.items()):
    print(f"macro {name:<20} {count}")
