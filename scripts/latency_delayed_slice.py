#!/usr/bin/env python3
# Usage: latency_delayed_slice.py TOP_NETLIST PARTITION_NETLIST OUTPUT INSTANCE STAGES; copies the top's netlist with
# the partition INSTANCE seeing obs_valid and obs_data through STAGES added flops.
import re
import sys

top_path, partition_path, output_path, instance, stages = sys.argv[1:6]
stages = int(stages)
if stages < 1:
    sys.exit(f"{stages} stages: at least one is needed")

# PARTITION PORTS
with open(partition_path) as partition:
    text = partition.read()
header = re.search(r"^module lpf_slice \((.*?)\);(.*?)^ wire ", text, re.S | re.M)
if not header:
    sys.exit(f"no module lpf_slice header in {partition_path}")
declarations = re.findall(r"^ (input|output) (\[\d+:\d+\] )?(\w+);", header.group(2), re.M)
names = [name for _, _, name in declarations]
for needed in ("clk", "obs_valid", "obs_data"):
    if needed not in names:
        sys.exit(f"the partition has no port {needed}")

# WRAPPER
# Both observation inputs pass through the same number of flops on the partition's own clock
width = dict((name, wide) for _, wide, name in declarations)
lines = [f"module latency_delayed_slice ({', '.join(names)});"]
lines += [f"  {direction} {wide}{name};" for direction, wide, name in declarations]
lines += [
    "",
    f"  reg obs_valid_stage [1:{stages}];",
    f"  reg {width['obs_data']}obs_data_stage [1:{stages}];",
    "  integer stage;",
    "",
    "  always @(posedge clk) begin",
    "    obs_valid_stage[1] <= obs_valid;",
    "    obs_data_stage[1] <= obs_data;",
    f"    for (stage = 2; stage <= {stages}; stage = stage + 1) begin",
    "      obs_valid_stage[stage] <= obs_valid_stage[stage - 1];",
    "      obs_data_stage[stage] <= obs_data_stage[stage - 1];",
    "    end",
    "  end",
    "",
    "  lpf_slice u_partition (",
]
connections = []
for name in names:
    if name == "obs_valid":
        connections.append(f"    .obs_valid(obs_valid_stage[{stages}])")
    elif name == "obs_data":
        connections.append(f"    .obs_data(obs_data_stage[{stages}])")
    else:
        connections.append(f"    .{name}({name})")
lines += [",\n".join(connections), "  );", "", "endmodule", ""]

# TOP COPY
with open(top_path) as top:
    netlist = top.read()
netlist, count = re.subn(rf"^(\s*)lpf_slice(\s+{re.escape(instance)}\s*\()", r"\1latency_delayed_slice\2", netlist,
                         flags=re.M)
if count != 1:
    sys.exit(f"{count} instances named {instance} of lpf_slice in {top_path}, one expected")
with open(output_path, "w") as output:
    output.write(netlist)
    output.write("\n" + "\n".join(lines))
print(f"{instance} observes its slice port through {stages} added register stages in {output_path}")
