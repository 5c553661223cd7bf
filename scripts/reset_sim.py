#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

import gate_netlist as gates

FIRST_EDGE_PS = 500


def write_bench(path, module, clocks, resets, holds, watched, reset_edges, edges):
    main_clock = next(iter(clocks))
    lines = ["`timescale 1ps/1ps", "module reset_tb;", ""]
    connections = []
    for port in module.port_order:
        direction, msb, lsb = module.ports[port]
        vector = f"[{msb}:{lsb}] " if msb is not None else ""
        if direction == "input":
            value = 0 if port in clocks or port in resets else holds.get(port, 0)
            lines.append(f"  logic {vector}{port} = '{value};")
        else:
            lines.append(f"  wire {vector}{port};")
        connections.append(f".{port}({port})")
    lines.append("")

    # All clocks rise together at the first edge and then run at their own periods.
    for clock, half in clocks.items():
        lines += [f"  initial begin",
                  f"    #{FIRST_EDGE_PS};",
                  f"    forever begin",
                  f"      {clock} = 1'b1;",
                  f"      #{half};",
                  f"      {clock} = 1'b0;",
                  f"      #{half};",
                  f"    end",
                  f"  end", ""]
    lines += [f"  {module.name} dut (", "    " + ",\n    ".join(connections), "  );", "",
              "  initial begin",
              f"    for (int edge_count = 1; edge_count <= {reset_edges + edges}; edge_count++) begin",
              f"      @(negedge {main_clock});",
              f"      $display(\"RESET %0d %b\", edge_count, {{{', '.join(watched)}}});",
              f"      if (edge_count == {reset_edges}) begin"]
    lines += [f"        {reset} = 1'b1;" for reset in resets]
    lines += ["      end", "    end", "    $display(\"RESET DONE\");", "    $finish;", "  end", "",
              "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(
        description="Simulates a netlist in four states from an unknown start through a reset and "
        "checks that no control output is X or Z in any cycle once the reset has acted. Exit 1 on "
        "an unknown output, 2 if the check can't run.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--source", action="append", default=[], help="RTL of a black box, or a macro model")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--clock", action="append", required=True, help="NAME=HALF_PERIOD_PS, first is the main clock")
    parser.add_argument("--reset", action="append", required=True, help="active-low reset input")
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--from-edge", type=int, required=True,
                        help="first main clock edge after the reset fell at which outputs must be known")
    parser.add_argument("--cycles", type=int, default=400, help="cycles checked after the reset is released")
    parser.add_argument("--control", default=r"(valid|ready|sop|eop)$", help="names of control outputs")
    parser.add_argument("--control-bit", action="append", default=[], help="a further output bit, as NAME[BIT]")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    try:
        cell_files, outputs = gates.kit_models(options.platform, work)
        bodies = gates.read_netlist(options.netlist)
        if options.top not in bodies:
            raise gates.Unreadable(f"{options.netlist}: no module {options.top}")
        module = gates.parse_module(options.top, bodies[options.top], {})
        for source in options.source:
            if not Path(source).is_file():
                raise gates.Unreadable(f"{source}: no such file")
    except (gates.Unreadable, OSError) as error:
        gates.fail(f"reset: can't run: {error}", 2)

    clocks = dict(clock.split("=") for clock in options.clock)
    holds = {port: int(value) for port, value in (hold.split("=") for hold in options.hold)}
    for name in list(clocks) + options.reset + list(holds):
        if module.ports.get(name, ("",))[0] != "input":
            gates.fail(f"reset: can't run: {options.top} has no input {name}", 2)
    watched = []
    for port in module.port_order:
        if module.ports[port][0] == "output" and re.search(options.control, port):
            watched += module.bits(port)
    for bit in options.control_bit:
        name = bit.split("[")[0]
        if module.ports.get(name, ("",))[0] != "output" or bit not in module.bits(name):
            gates.fail(f"reset: can't run: {options.top} has no output bit {bit}", 2)
        watched.append(bit)
    if not watched:
        gates.fail("reset: can't run: no control output matches", 2)

    write_bench(work / "reset_tb.sv", module, clocks, options.reset, holds, watched, options.reset_cycles,
                options.cycles)
    files = cell_files + options.source + [options.netlist, str(work / "reset_tb.sv")]
    status, log = gates.simulate(files, "reset_tb", work, "reset", options.timeout)
    samples = {}
    done = False
    for line in log.splitlines():
        if not line.startswith("RESET "):
            continue
        match = re.fullmatch(rf"RESET (\d+) ([01xzXZ]{{{len(watched)}}})", line.strip())
        if line.strip() == "RESET DONE":
            done = True
        elif not match:
            gates.fail(f"reset: can't run: line not understood: {line[:100]}", 2)
        else:
            samples[int(match.group(1))] = match.group(2).lower()
    last = options.reset_cycles + options.cycles
    if status != 0 or not done or sorted(samples) != list(range(1, last + 1)):
        print("\n".join(log.splitlines()[-10:]))
        gates.fail(f"reset: can't run: the simulation ended with {status} after {len(samples)} samples", 2)

    # UNKNOWN OUTPUTS
    faults = []
    for position, name in enumerate(watched):
        values = [samples[edge][position] for edge in range(1, last + 1)]
        known = next((edge for edge in range(1, last + 1) if all(value in "01" for value in values[edge - 1:])), None)
        unknown = [edge for edge in range(options.from_edge, last + 1) if values[edge - 1] not in "01"]
        print(f"{name:24s} known from edge {known if known else 'never'}")
        if unknown:
            faults.append(f"{name} is {values[unknown[0] - 1]} at edge {unknown[0]} and {len(unknown) - 1} more edges")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"reset: {len(watched)} control outputs, reset low for {options.reset_cycles} edges, checked from edge "
          f"{options.from_edge} to {last}")
    if faults:
        gates.fail(f"reset: FAIL, {len(faults)} control outputs unknown after reset", 1)
    print("reset: PASS")


if __name__ == "__main__":
    main()
