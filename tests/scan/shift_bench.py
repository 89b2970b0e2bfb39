import argparse
import json
import re
import sys

RESETS = ("rst_n", "rst_core_n", "presetn")
CLOCKS = ("clk_core", "pclk")
HALF_PERIOD_NS = 20   # 25 MHz shift clock on both clock ports
SPARE_CYCLES = 8


def buses(ports):
    """Port name -> (direction, width) from the bit names of the chain report."""
    found = {}
    for bit, direction in ports.items():
        match = re.match(r"(\w+)\[(\d+)\]$", bit)
        name, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        width = found.get(name, (direction, 0))[1]
        found[name] = (direction, max(width, index + 1 if index is not None else 0))
    return found


def recovery_signals(models):
    """Delayed signals that only a $recrem check drives, for each cell model."""
    signals = {}
    for module, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", open(models).read(), re.M | re.S):
        held = set(re.findall(r"\$setuphold\s*\([^;]*?,\s*(delayed_\w+)\s*,\s*(delayed_\w+)\s*\)", body))
        held = {name for pair in held for name in pair}
        for reference in re.findall(r"\$recrem\s*\([^;]*?,\s*(delayed_\w+)\s*,\s*delayed_\w+\s*\)", body):
            if reference not in held:
                signals.setdefault(module, []).append(reference)
    return signals


def main():
    parser = argparse.ArgumentParser(description="Write the scan shift testbench for one chain report")
    parser.add_argument("chains", help="JSON written by scripts/scan_chains.py --json")
    parser.add_argument("bench", help="testbench to write")
    parser.add_argument("--cells", required=True, help="the kit's standard cell Verilog models")
    args = parser.parse_args()

    report = json.load(open(args.chains))
    chains = report["chains"]
    ports = buses(report["ports"])
    if not chains or "scan_in" not in ports or "scan_out" not in ports:
        sys.exit("shift_bench: the report has no chains or no scan ports")
    count = ports["scan_in"][1]
    if count != len(chains) or ports["scan_out"][1] != count:
        sys.exit(f"shift_bench: {len(chains)} chains against {count} scan ports")
    longest = max(chain["length"] for chain in chains)
    if min(chain["length"] for chain in chains) < 1:
        sys.exit("shift_bench: a chain has no flops")
    cycles = 2 * longest + SPARE_CYCLES

    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("")
    lines.append("  // PORTS")
    lines.append("  // Resets and test controls are held high, functional inputs low.")
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width else ""
        if direction == "output":
            lines.append(f"  wire  {vector}{name};")
        elif name in CLOCKS:
            lines.append(f"  logic {vector}{name} = 1'b0;")
        elif name in RESETS or name in ("scan_en", "test_mode"):
            lines.append(f"  logic {vector}{name} = 1'b1;")
        else:
            lines.append(f"  logic {vector}{name} = '0;")
    lines.append("")
    connections = [f"    .{name} ({name})" for name in sorted(ports)]
    lines.append(f"  {report['design']} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // CLOCKS")
    for name in CLOCKS:
        if name in ports:
            lines.append(f"  always #{HALF_PERIOD_NS} {name} = ~{name};")
    lines.append("")
    lines.append("  // CHAINS")
    lines.append("  int length [CHAINS];")
    lines.append("  bit inverted [CHAINS];")
    lines.append("  bit pattern [CHAINS][CYCLES + 1];")
    lines.append("  bit seen [CHAINS][CYCLES + 1];")
    lines.append("  bit unknown [CHAINS];")
    lines.append("  initial begin")
    for chain in chains:
        lines.append(f"    length[{chain['index']}] = {chain['length']};   // {chain['clock']}"
                     + (f", {chain['slice'][0][0]} chain {chain['slice'][0][1]}" if chain["slice"] else ""))
        lines.append(f"    inverted[{chain['index']}] = 1'b{int(chain['inverted'])};")
    lines.append("  end")
    lines.append("")
    lines.append(BODY)
    lines.append("endmodule")
    lines.append("")

    # Verilator ignores specify blocks but drives the delayed signals of
    # $setuphold. Those of $recrem stay undriven, which holds every flop in
    # reset, so the bench drives them from their pins.
    shims = recovery_signals(args.cells)
    if not shims:
        sys.exit(f"shift_bench: no $recrem checks found in {args.cells}")
    lines.append("module scan_recovery_shim (input logic source, output logic delayed);")
    lines.append("  assign delayed = source;")
    lines.append("endmodule")
    lines.append("")
    for module, signals in sorted(shims.items()):
        for signal in signals:
            pin = signal[len("delayed_"):]
            lines.append(f"bind {module} scan_recovery_shim u_{pin.lower()}_shim (.source ({pin}), .delayed ({signal}));")
    open(args.bench, "w").write("\n".join(lines) + "\n")
    print(f"shift_bench: {count} chains, longest {longest}, {cycles} shift cycles")


BODY = """  // A separate 32-bit Galois LFSR for each chain, so that no two chains
  // carry the same sequence and a wrong latency cannot match by chance.
  task automatic fill_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle <= CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = state[0] ? (state >> 1) ^ 32'ha3000000 : state >> 1;
      end
    end
  endtask

  // Latency at which the captured output matches the pattern over at least
  // 64 cycles, or -1.
  function automatic int latency(int chain);
    for (int shift = 1; shift <= CYCLES - 63; shift++) begin
      bit match;
      match = 1'b1;
      for (int cycle = shift; cycle <= CYCLES; cycle++) begin
        if (seen[chain][cycle] != (pattern[chain][cycle - shift] ^ inverted[chain])) begin
          match = 1'b0;
          break;
        end
      end
      if (match) return shift;
    end
    return -1;
  endfunction

  // SHIFT
  // Inputs change on the falling edge and the outputs are read there, after
  // the rising edge that moved them.
  initial begin
    int failed;
    failed = 0;
    fill_patterns();
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(posedge clk_core);
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if ($isunknown(scan_out[chain]) && cycle >= length[chain]) unknown[chain] = 1'b1;
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int first;
      errors = 0;
      first = -1;
      for (int cycle = length[chain]; cycle <= CYCLES; cycle++) begin
        if (seen[chain][cycle] != (pattern[chain][cycle - length[chain]] ^ inverted[chain])) begin
          errors++;
          if (first < 0) first = cycle;
        end
      end
      if (errors == 0 && !unknown[chain]) begin
        $display("chain %0d PASS length %0d, %0d bits back in order", chain, length[chain],
                 CYCLES - length[chain] + 1);
      end else begin
        failed++;
        $display("chain %0d FAIL length %0d, %0d of %0d bits wrong from cycle %0d, %0d unknown, matches at latency %0d",
                 chain, length[chain], errors, CYCLES - length[chain] + 1, first, unknown[chain], latency(chain));
      end
    end
    $display("%0d chains passed, %0d failed", CHAINS - failed, failed);
    if (failed == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end
"""

if __name__ == "__main__":
    main()
