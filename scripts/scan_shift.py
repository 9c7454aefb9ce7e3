#!/usr/bin/env python3
"""Scan shift simulation of the routed netlist."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

PATTERN_BITS = 96

TESTBENCH = """\
`timescale 1ns/1ps
module scan_shift_tb;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;
  reg [31:0] lfsr [0:15];
  reg [{history}:0] shifted [0:15];
  integer length [0:15];
  integer chain;
  integer cycle;
  integer checked;
  integer errors;
  reg expected;

{wires}
  rmsc dut (
{ports}
  );

  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  initial begin
{lengths}
    for (chain = 0; chain < 16; chain = chain + 1) begin
      lfsr[chain] = 32'hace1_0001 + chain * 32'h9e37_79b9;
      shifted[chain] = 0;
    end
    errors = 0;
    checked = 0;

    // shift a pseudo-random pattern through every chain
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < 16; chain = chain + 1) begin
        if (cycle >= length[chain] && cycle < length[chain] + {bits}) begin
          expected = shifted[chain][length[chain] - 1] ^ length[chain][0];
          checked = checked + 1;
          if (scan_out[chain] !== expected) begin
            errors = errors + 1;
            if (errors <= 20)
              $display("scan: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        lfsr[chain] = {{lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]}};
        scan_in[chain] = lfsr[chain][0];
        shifted[chain] = {{shifted[chain][{history_less}:0], lfsr[chain][0]}};
      end
      if (cycle % 100 == 0)
        $display("scan: cycle %0d of {cycles}", cycle);
    end

    $display("scan: %0d bits checked on 16 chains, %0d wrong", checked, errors);
    if (errors != 0 || checked != 16 * {bits})
      $display("FAIL: the pattern did not arrive at scan_out");
    else
      $display("PASS: every chain shifts");
    $finish;
  end

endmodule
"""


def chain_lengths(report):
    lengths = {}
    with open(report) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit():
                lengths[int(fields[0])] = int(fields[2])
    if sorted(lengths) != list(range(16)):
        raise ValueError("%s does not list chains 0 to 15" % report)
    return [lengths[index] for index in range(16)]


def top_ports(netlist):
    """Direction, width and name of each port of module rmsc."""
    with open(netlist) as handle:
        text = handle.read()
    module = re.search(r"^module\s+rmsc\b.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError("no module rmsc in %s" % netlist)
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", module.group(1), re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    return ports


def testbench(ports, lengths):
    driven = {"clk": "clk", "hclk": "hclk", "scan_in": "scan_in", "scan_out": "scan_out",
              "scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "hresetn": "1'b1"}
    wires = []
    connections = []
    for direction, width, name in ports:
        if name in driven:
            connections.append("    .%s(%s)" % (name, driven[name]))
        elif direction == "input":
            connections.append("    .%s(%s)" % (name, "{%s{1'b0}}" % (width_bits(width)) if width else "1'b0"))
        else:
            wires.append("  wire %s %s;" % (width, name))
            connections.append("    .%s(%s)" % (name, name))
    longest = max(lengths)
    return TESTBENCH.format(
        history=longest + 1, history_less=longest, bits=PATTERN_BITS, cycles=longest + PATTERN_BITS + 1,
        wires="\n".join(wires), ports=",\n".join(connections),
        lengths="\n".join("    length[%d] = %d;" % (index, value) for index, value in enumerate(lengths)))


def width_bits(width):
    high, low = re.match(r"\[(\d+):(\d+)\]", width).groups()
    return int(high) - int(low) + 1


def cell_models(folder, work):
    """The kit's models once for each flavour, each primitive once."""
    text = ""
    for path in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v"))):
        with open(path) as handle:
            text += handle.read() + "\n"
    primitives = {}
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    modules = re.sub(r"^primitive\s+\w+.*?^endprimitive", "", text, flags=re.S | re.M)
    path = os.path.join(work, "cells.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write("\n".join(primitives.values()) + "\n")
        for flavour in ("R", "L", "SL"):
            handle.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, modules))
    return path


def damage(source, target):
    """Copy a netlist with the scan inputs of the first two scan flops swapped."""
    with open(source) as handle:
        text = handle.read()
    inputs = list(re.finditer(r"\.SI\(([^)]*)\)", text))
    if len(inputs) < 2:
        raise ValueError("fewer than two scan flops in %s" % source)
    first, second = inputs[0], inputs[1]
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] +
            first.group(1) + text[second.end(1):])
    with open(target, "w") as handle:
        handle.write(text)
    print("scan: wrote %s with the scan inputs of two flops swapped" % target)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist")
    parser.add_argument("--chains", help="chain report of the layout flow")
    parser.add_argument("--work", help="folder for the testbench, file list and log")
    parser.add_argument("--simulator", help="simulator command, to which the file list is appended")
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--macros", default="macros")
    parser.add_argument("--damage", metavar="OUT", help="write a copy with two scan inputs swapped")
    args = parser.parse_args()

    if args.damage:
        damage(args.netlist, args.damage)
        return 0
    if not (args.chains and args.work and args.simulator):
        parser.error("--chains, --work and --simulator are needed for a run")

    try:
        lengths = chain_lengths(args.chains)
        ports = top_ports(args.netlist)
    except (OSError, ValueError) as error:
        print("FAIL: %s" % error)
        return 1
    os.makedirs(args.work, exist_ok=True)
    print("scan: chains of %d to %d flops in %s" % (min(lengths), max(lengths), args.netlist))

    bench = os.path.join(args.work, "scan_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write(testbench(ports, lengths))
    files = [cell_models(args.models, args.work)]
    files += sorted(glob.glob(os.path.join(args.macros, "*.v")))
    files += [os.path.abspath(args.netlist), bench]
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    command = shlex.split(args.simulator) + [file_list]
    log_path = os.path.join(args.work, "scan_shift.log")
    print("scan: %s > %s" % (" ".join(command), log_path))
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        verdict = None
        for line in process.stdout:
            log.write(line)
            if line.startswith(("scan:", "PASS", "FAIL")):
                print(line.rstrip())
            if line.startswith(("PASS", "FAIL")):
                verdict = line.split(":")[0]
        status = process.wait()
    if status != 0 or verdict != "PASS":
        if verdict is None:
            print("FAIL: the simulation ended without a verdict (exit %d), see %s" % (status, log_path))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
