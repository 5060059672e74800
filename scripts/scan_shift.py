#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write the scan shift testbench for a stitched netlist.")
parser.add_argument("--chains", required=True, help="chain file written by the scan stitching step")
parser.add_argument("--netlist", required=True, help="stitched netlist, read for its scan ports")
parser.add_argument("--top", default="srch")
parser.add_argument("--period", type=float, default=40.0, help="shift clock period in ns")
parser.add_argument("--out", required=True, help="testbench to write")
args = parser.parse_args()

# CHAIN FILE
chains = []
with open(args.chains) as handle:
    for number, line in enumerate(handle, 1):
        if not line.strip():
            continue
        if line.startswith("chain "):
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"{args.chains}:{number}: cannot parse '{line.rstrip()}'")
            chains.append({"index": int(fields[1]), "clock": fields[2], "length": int(fields[3]),
                           "scan_in": fields[4], "scan_out": fields[5], "flops": 0})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"] += 1
        else:
            sys.exit(f"{args.chains}:{number}: cannot parse '{line.rstrip()}'")

if not chains:
    sys.exit(f"{args.chains}: no chain")
for chain in chains:
    if chain["flops"] != chain["length"]:
        sys.exit(f"chain {chain['index']}: header gives {chain['length']} flops, the list has {chain['flops']}")

# NETLIST PORTS
with open(args.netlist) as handle:
    text = handle.read()
header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
if not header:
    sys.exit(f"{args.netlist}: no module {args.top}")
ports = {}
for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                            header.group(2), re.M):
    ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)

for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
    if name not in ports:
        sys.exit(f"{args.netlist}: no port {name}")


def bits(name):
    direction, msb, lsb = ports[name]
    if msb is None:
        return [name]
    return [f"{name}[{i}]" for i in range(min(msb, lsb), max(msb, lsb) + 1)]


# Every scan port must belong to exactly one chain.
for name, key in (("scan_in", "scan_in"), ("scan_out", "scan_out")):
    listed = sorted(chain[key] for chain in chains)
    if listed != sorted(bits(name)):
        sys.exit(f"chains use {name} bits {listed}, the netlist has {bits(name)}")
clocks = []
for chain in chains:
    if chain["clock"] not in ports or ports[chain["clock"]][0] != "input":
        sys.exit(f"chain {chain['index']}: clock {chain['clock']} is not an input of {args.top}")
    if chain["clock"] not in clocks:
        clocks.append(chain["clock"])

# TESTBENCH
# Chains of one clock shift together while every other clock stands still, so
# a flop on the wrong clock shows up as a change in a chain that must hold.
count = len(chains)
lines = []
out = lines.append
out("`timescale 1ns / 1ps")
out("")
out("module scan_shift_tb;")
out("")
out(f"  localparam int  CHAINS = {count};")
out(f"  localparam real PERIOD = {args.period};")
out("  localparam int  LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};")
out("  localparam int  DOMAIN [CHAINS] = '{" + ", ".join(str(clocks.index(c["clock"])) for c in chains) + "};")
out("  localparam int  INDEX  [CHAINS] = '{" + ", ".join(str(c["index"]) for c in chains) + "};")
out("")
inputs = [name for name, port in ports.items() if port[0] == "input"]
outputs = [name for name, port in ports.items() if port[0] == "output"]
for name in inputs + outputs:
    direction, msb, lsb = ports[name]
    width = f"[{msb}:{lsb}] " if msb is not None else ""
    kind = "logic" if direction == "input" else "wire"
    out(f"  {kind} {width}{name};")
out("")
out(f"  {args.top} dut (")
out(",\n".join(f"    .{name} ({name})" for name in inputs + outputs))
out("  );")
out("")
out("  logic scan_data [CHAINS];")
out("  wire  scan_seen [CHAINS];")
for position, chain in enumerate(chains):
    out(f"  assign {chain['scan_in']} = scan_data[{position}];")
    out(f"  assign scan_seen[{position}] = {chain['scan_out']};")
out("")
out("  int errors = 0;")
out("  int checked [CHAINS];")
out("")
out("  function automatic void fail(string message);")
out("    errors++;")
out("    if (errors <= 40) $display(\"SCAN SHIFT FAIL at %0.1f ns: %s\", $realtime, message);")
out("  endfunction")
out("")
out("  // Pattern of a chain: L bits of its own sequence, then their complement.")
out("  bit pattern [CHAINS][$];")
out("")
out("  task automatic make_patterns();")
out("    logic [15:0] state;")
out("    for (int c = 0; c < CHAINS; c++) begin")
out("      state = 16'hace1 ^ 16'(c * 16'h1357);")
out("      for (int k = 0; k < LENGTH[c]; k++) begin")
out("        pattern[c].push_back(state[0]);")
out("        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};")
out("      end")
out("      for (int k = 0; k < LENGTH[c]; k++) pattern[c].push_back(!pattern[c][k]);")
out("    end")
out("  endtask")
out("")
out("  task automatic pulse(int domain);")
for number, clock in enumerate(clocks):
    out(f"    if (domain == {number}) {clock} = 1'b1;")
out("    #(PERIOD / 2.0);")
for clock in clocks:
    out(f"    {clock} = 1'b0;")
out("    #(PERIOD / 4.0);")
out("  endtask")
out("")
out("  task automatic shift_domain(int domain);")
out("    int   cycles;")
out("    logic held [CHAINS];")
out("    cycles = 0;")
out("    for (int c = 0; c < CHAINS; c++) begin")
out("      held[c] = scan_seen[c];")
out("      if (DOMAIN[c] == domain && 3 * LENGTH[c] > cycles) cycles = 3 * LENGTH[c];")
out("    end")
out("    for (int j = 0; j < cycles; j++) begin")
out("      for (int c = 0; c < CHAINS; c++) begin")
out("        if (DOMAIN[c] != domain) begin")
out("          if (scan_seen[c] !== held[c])")
out("            fail($sformatf(\"chain %0d moved while its clock was held\", INDEX[c]));")
out("        end else if (j >= LENGTH[c] && j < 3 * LENGTH[c]) begin")
out("          checked[c]++;")
out("          if (scan_seen[c] !== pattern[c][j - LENGTH[c]])")
out("            fail($sformatf(\"chain %0d shift %0d: scan_out is %b, expected %b\",")
out("                           INDEX[c], j, scan_seen[c], pattern[c][j - LENGTH[c]]));")
out("        end")
out("        if (DOMAIN[c] == domain) scan_data[c] = (j < 2 * LENGTH[c]) ? pattern[c][j] : 1'b0;")
out("      end")
out("      #(PERIOD / 4.0);")
out("      pulse(domain);")
out("    end")
out("  endtask")
out("")
out("  initial begin")
for name in inputs:
    if name in ("scan_en", "test_mode") or name.endswith("rst_n"):
        out(f"    {name} = '1;")
    elif name != "scan_in":
        out(f"    {name} = '0;")
out("    foreach (scan_data[c]) scan_data[c] = 1'b0;")
out("    foreach (checked[c]) checked[c] = 0;")
out("    make_patterns();")
out("    #(PERIOD);")
for number, clock in enumerate(clocks):
    out(f"    shift_domain({number});   // {clock}")
out("    for (int c = 0; c < CHAINS; c++) begin")
out("      $display(\"chain %0d: %0d flops, %0d bits checked\", INDEX[c], LENGTH[c], checked[c]);")
out("      if (checked[c] != 2 * LENGTH[c]) fail($sformatf(\"chain %0d was not checked in full\", INDEX[c]));")
out("    end")
out("    if (errors == 0) begin")
out("      $display(\"SCAN SHIFT PASS\");")
out("    end else begin")
out("      $display(\"SCAN SHIFT FAIL %0d errors\", errors);")
out("      $error(\"scan shift failed\");")
out("    end")
out("    $finish;")
out("  end")
out("")
out("endmodule")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"{args.out}: {count} chains on {', '.join(clocks)}, "
      f"{sum(c['length'] for c in chains)} flops")
