#!/usr/bin/env python3
# Scan shift through the stitched top netlist with the tile's netlist in
# every instance: scan_en and test_mode held high, a random stream shifted
# into all eight chains and compared, bit by bit, with what comes out.
import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

TILE_CHAIN = 8 * 1092
CHAINS = 8
TILE_CHAINS = range(4)
# bits that must come through each chain after it has been filled
CHECKED = 1300
# a window this long of the input stream finds where it comes out
WINDOW = 64


def fail(message):
    print(f"FAIL check-scan: {message}")
    sys.exit(1)


def cell_models(kit, path):
    """The kit's RVT models, with copies for the LVT and SLVT names; the
    primitives that several files repeat are written once."""
    primitives, modules = {}, []
    files = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
    for file in files:
        text = file.read_text()
        for name, block in re.findall(r"^(primitive (\w+).*?^endprimitive)", text, re.M | re.S):
            primitives.setdefault(block, name)
        modules += [block for block, _ in re.findall(r"^(module (\w+).*?^endmodule)", text, re.M | re.S)]
    if len(modules) < 200:
        fail(f"only {len(modules)} cell models found in {kit}")
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for block in primitives.values():
            out.write(block + "\n")
        for block in modules:
            out.write(block + "\n")
            for flavour in ("L", "SL"):
                out.write(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", block) + "\n")


def ports(netlist, module):
    """(direction, range, name) of a module's ports in a netlist."""
    text = netlist.read_text()
    start = re.search(rf"^module {module}\b", text, re.M)
    if not start:
        fail(f"no module {module} in {netlist}")
    end = text.index("endmodule", start.end())
    found = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", text[start.end():end], re.M)
    if not found:
        fail(f"no ports read from {module} in {netlist}")
    return found


def bench(path, top_ports, cycles):
    held = {"rst_n": "1'b1", "axi_rst_n": "1'b1", "scan_en": "1'b1", "test_mode": "1'b1"}
    connections = []
    for direction, width, name in top_ports:
        if name in ("clk", "axi_clk", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({held.get(name, chr(39) + '0')})")
        else:
            connections.append(f".{name}()")
    joined = ",\n    ".join(connections)
    path.write_text(f"""`timescale 1ns/1ps
module scan_tb;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  logic [31:0] state = 32'h1234_5678;
  integer out;

  chabahar_cor dut (
    {joined}
  );

  // shift mode runs both clocks at 10 ns, rising together
  always #5 clk = ~clk;
  always #5 axi_clk = ~axi_clk;

  // Each row is the stream bit set at a falling edge, and what the chains
  // showed just before it.
  initial begin
    out = $fopen("shift.txt", "w");
    repeat ({cycles}) begin
      @(negedge clk);
      #1;
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      $fwrite(out, "%b %b\\n", state[7:0], scan_out);
      scan_in = state[7:0];
    end
    $fclose(out);
    $finish;
  end
endmodule
""")


def chain_result(stream_in, stream_out):
    """(length, inverted, bits checked, mismatches) of one chain, or None
    where the input stream never comes out. Each scan flop of the kit has
    only an inverted output, so a chain inverts where it has an odd number
    of flops and inverters."""
    out = "".join(stream_out)
    for inverted in (False, True):
        flip = str.maketrans("01", "10") if inverted else str.maketrans("", "")
        expected = "".join(stream_in).translate(flip)
        found = out.find(expected[:WINDOW])
        if found < 0:
            continue
        checked = len(out) - found
        wrong = sum(a != b for a, b in zip(out[found:], expected[:checked]))
        return found, inverted, checked, wrong
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_netlist", type=pathlib.Path)
    parser.add_argument("tile_netlist", type=pathlib.Path)
    parser.add_argument("--sram-model", type=pathlib.Path, default=pathlib.Path("tb/models/fakeram_256x64.sv"))
    parser.add_argument("--sram-count", type=pathlib.Path, default=pathlib.Path("tb/models/sram_activity.sv"))
    parser.add_argument("--work", type=pathlib.Path, default=pathlib.Path("build/checks/scan"))
    args = parser.parse_args()

    simulator = shlex.split(os.environ.get("SIM_GATES", ""))
    if not simulator:
        fail("SIM_GATES names no simulator")
    for file in (args.top_netlist, args.tile_netlist, args.sram_model, args.sram_count):
        if not file.exists():
            fail(f"no file {file}")

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    cell_models(pathlib.Path(os.environ["PLATFORM_DIR"]) / "verilog" / "stdcell", work / "cells.v")
    cycles = TILE_CHAIN + CHECKED
    bench(work / "scan_tb.sv", ports(args.top_netlist, "chabahar_cor"), cycles)
    files = [work / "cells.v", args.sram_count.resolve(), args.sram_model.resolve(), args.tile_netlist.resolve(),
             args.top_netlist.resolve(), work / "scan_tb.sv"]
    (work / "files.f").write_text("".join(f"{file}\n" for file in files))
    shift = work / "shift.txt"
    shift.unlink(missing_ok=True)

    print(f"  {args.top_netlist} with {args.tile_netlist}, {cycles} shift cycles")
    run = subprocess.run(simulator + ["-f", str(work / "files.f"), "--top", "scan_tb"],
                         cwd=work, capture_output=True, text=True)
    (work / "sim.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not shift.exists():
        for line in (run.stdout + run.stderr).strip().splitlines()[-5:]:
            print(f"    {line}")
        fail(f"the simulation ended with status {run.returncode}, see {work / 'sim.log'}")

    rows = [line.split() for line in shift.read_text().splitlines()]
    if len(rows) != cycles or any(len(row) != 2 or len(row[0]) != CHAINS or len(row[1]) != CHAINS
                                  for row in rows):
        fail(f"{shift} holds {len(rows)} rows, not {cycles} rows of two {CHAINS}-bit words")

    # Every top scan flop is on one of chains 4 to 7, so their lengths add up
    # to the top's scan flops.
    top_flops = len(re.findall(r"^\s*SDFH\w+\s", args.top_netlist.read_text(), re.M))
    misses = []
    lengths = {}
    for chain in range(CHAINS):
        bit = CHAINS - 1 - chain
        stream_in = [row[0][bit] for row in rows]
        stream_out = [row[1][bit] for row in rows]
        result = chain_result(stream_in, stream_out)
        if result is None:
            unknown = sum(value not in "01" for value in stream_out[-CHECKED:])
            misses.append(f"chain {chain}: the stream does not come out"
                          + (f" ({unknown} of the last {CHECKED} bits unknown)" if unknown else ""))
            continue
        length, inverted, checked, wrong = result
        lengths[chain] = length
        print(f"  chain {chain}: {length} stages, {'inverted' if inverted else 'upright'}, "
              f"{checked} bits checked, {wrong} wrong")
        if wrong:
            misses.append(f"chain {chain}: {wrong} of {checked} bits wrong")
        if chain in TILE_CHAINS and length != TILE_CHAIN:
            misses.append(f"chain {chain}: {length} stages, planned {TILE_CHAIN}")
        elif checked < CHECKED:
            misses.append(f"chain {chain}: only {checked} bits checked")
    # Spare flops stay out of the chains: they are plain flops, without a
    # scan input, so that no chain can pass through them.
    for label, netlist in (("top", args.top_netlist), ("tile", args.tile_netlist)):
        spare_flops = re.findall(r"^\s*(\w*DFF\w*|SDF\w*)\s+\\?(spare_\S+)", netlist.read_text(), re.M)
        scan_spares = [name for master, name in spare_flops if master.startswith("SDF")]
        print(f"  {label}: {len(spare_flops)} spare flops, outside the chains")
        if scan_spares:
            misses.append(f"{label}: spare flops with a scan input: {', '.join(scan_spares[:5])}")
    top_chains = [lengths.get(chain, 0) for chain in range(CHAINS) if chain not in TILE_CHAINS]
    if sum(top_chains) != top_flops:
        misses.append(f"the top's chains hold {sum(top_chains)} stages, the top has {top_flops} scan flops")

    for miss in misses:
        print(f"MISS: {miss}")
    verdict = "FAIL" if misses else "PASS"
    print(f"{verdict} check-scan: {len(lengths)} of {CHAINS} chains shift, lengths "
          f"{', '.join(str(lengths.get(chain, '-')) for chain in range(CHAINS))}")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, KeyError) as error:
        fail(f"{type(error).__name__}: {error}")
