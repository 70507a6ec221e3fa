#!/usr/bin/env python3
"""Write a scan shift testbench for a placed netlist from its chain report."""
import argparse
import random
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+|[.(){},\[\]:]")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", re.S)
BUFFER = re.compile(r"^(BUF|HB|assign$)")
INVERTER = re.compile(r"^INV")


def fail(message):
    sys.exit(f"write_bench: {message}")


def read_chains(path):
    """Chains of a chain report as {number: (domain, length)}."""
    chains = {}
    number = None
    with open(path) as report:
        for line in report:
            header = re.match(r"chain (\d+) domain (\S+) length (\d+)$", line.strip())
            if header:
                number = int(header.group(1))
                chains[number] = [header.group(2), int(header.group(3)), 0]
            elif number is not None and re.match(r"\s*\d+\s+\S+\s+\S+\s+\S", line):
                chains[number][2] += 1
    if not chains:
        fail(f"{path} lists no chains")
    for number, (domain, length, listed) in chains.items():
        if length != listed or length == 0:
            fail(f"{path}: chain {number} claims {length} flops and lists {listed}")
    return {number: (domain, length) for number, (domain, length, _) in chains.items()}


def parse_connection(tokens, position):
    """One pin's nets, most significant bit first, and the next position."""
    nets = []
    if tokens[position] == "{":
        position += 1
        while tokens[position] != "}":
            if tokens[position] != ",":
                nets.append(tokens[position])
            position += 1
        position += 1
    elif tokens[position] != ")":
        nets.append(tokens[position])
        position += 1
    if tokens[position] != ")":
        fail(f"cannot read a connection near {' '.join(tokens[position - 3:position + 3])}")
    return nets, position + 1


def read_netlist(path, top):
    """Ports of the top module and its instances as (cell, name, {pin: nets})."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    body = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        fail(f"{path} has no module {top}")
    ports = {}
    instances = []
    for statement in body.group(1).split(";"):
        declaration = DECLARATION.match(statement)
        if declaration:
            direction, msb, lsb, names = declaration.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            for name in names.split(","):
                ports[name.strip()] = (direction, width)
            continue
        tokens = TOKEN.findall(statement)
        if tokens[:1] == ["assign"] and "=" in statement:
            # a plain assignment joins two nets as a buffer would
            target, source = (TOKEN.findall(side) for side in statement.split("=", 1))
            instances.append(("assign", f"assign {target[-1]}", {"A": source[-1:], "Y": target[-1:]}))
            continue
        if len(tokens) < 3 or tokens[2] != "(" or tokens[0] in ("wire", "assign", "module"):
            continue
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            nets, position = parse_connection(tokens, position + 3)
            pins[pin] = nets
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        instances.append((tokens[0], tokens[1], pins))
    if not ports:
        fail(f"{path}: module {top} declares no ports")
    return ports, instances


def bit_of(nets, net):
    """Bit number of a net in a connection written most significant first."""
    return len(nets) - 1 - nets.index(net)


def partition_links(instances, partitions):
    """Tracers from a net to the partitions' scan pins through buffers.

    forward(net) lists the scan_in pins that the net reaches and backward(net)
    gives the scan_out pin that drives it, each as (instance, bit, inverted).
    """
    loads = {}
    drivers = {}
    for cell, name, pins in instances:
        for pin, nets in pins.items():
            for net in nets:
                if cell in partitions and pin in ("scan_in", "scan_out"):
                    entry = (name, pin, bit_of(nets, net))
                    (loads if pin == "scan_in" else drivers).setdefault(net, []).append(entry)
                elif BUFFER.match(cell) or INVERTER.match(cell):
                    inverting = bool(INVERTER.match(cell))
                    if pin == "A":
                        loads.setdefault(net, []).append((name, "A", (pins.get("Y", [None])[0], inverting)))
                    elif pin == "Y":
                        drivers.setdefault(net, []).append((name, "Y", (pins.get("A", [None])[0], inverting)))

    def forward(net, inverted):
        found = []
        for name, pin, detail in loads.get(net, []):
            if pin == "scan_in":
                found.append((name, detail, inverted))
            else:
                output, inverting = detail
                found += forward(output, inverted ^ inverting)
        return found

    def backward(net, inverted):
        for name, pin, detail in drivers.get(net, []):
            if pin == "scan_out":
                return (name, detail, inverted)
            source, inverting = detail
            return backward(source, inverted ^ inverting)
        return None

    return forward, backward


def pattern_literal(bits, width):
    return f"{width}'h{bits:0{(width + 3) // 4}x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="placed netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--chains", required=True, help="chain report of the level")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=REPORT",
                        help="a partition's module and its chain report")
    parser.add_argument("--clock", action="append", required=True, help="clock input, 10 ns")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="an input held through the shift, such as scan_en=1")
    parser.add_argument("--extra", type=int, default=8, help="bits shifted past the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.extra < 8:
        fail("--extra must be 8 or more")

    ports, instances = read_netlist(args.netlist, args.top)
    for name in ["scan_in", "scan_out"] + args.clock + [hold.split("=")[0] for hold in args.hold]:
        if name not in ports:
            fail(f"{args.top} has no port {name}")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width:
        fail("scan_in and scan_out differ in width")

    # chains as (label, scan_in bit, scan_out bit, length, inverted on the way)
    chains = []
    for number, (domain, length) in sorted(read_chains(args.chains).items()):
        chains.append((f"{args.top} chain {number} ({domain})", number, number, length, False))

    partitions = dict(entry.split("=", 1) for entry in args.partition)
    if partitions:
        forward, backward = partition_links(instances, partitions)
        reports = {module: read_chains(report) for module, report in partitions.items()}
        cells = {name: cell for cell, name, _ in instances if cell in partitions}
        own = {chain[1] for chain in chains}
        for bit in range(width):
            if bit in own:
                continue
            reached = forward(f"scan_in[{bit}]", False)
            if len(reached) != 1:
                fail(f"scan_in[{bit}] reaches {len(reached)} partition scan inputs")
            instance, number, inverted_in = reached[0]
            source = None
            for out_bit in range(width):
                found = backward(f"scan_out[{out_bit}]", False)
                if found and found[:2] == (instance, number):
                    source = (out_bit, found[2])
            if source is None:
                fail(f"{instance} scan_out[{number}] reaches no scan_out port")
            if number not in reports[cells[instance]]:
                fail(f"{cells[instance]} has no chain {number}")
            domain, length = reports[cells[instance]][number]
            chains.append((f"{instance} chain {number} ({domain})", bit, source[0], length,
                           inverted_in ^ source[1]))

    covered = sorted(chain[2] for chain in chains)
    if covered != list(range(width)):
        fail(f"the chains reach scan_out bits {covered}, not each of 0 to {width - 1} once")

    shifts = max(chain[3] for chain in chains) + args.extra
    generator = random.Random(args.seed)
    patterns = []
    for _ in chains:
        # Both values within the bits that every chain shows, so that a stuck
        # output can never pass.
        bits = generator.getrandbits(shifts)
        while (bits & 0xff) in (0, 0xff):
            bits = generator.getrandbits(shifts)
        patterns.append(bits)

    holds = dict(hold.split("=", 1) for hold in args.hold)
    if any(value not in ("0", "1") for value in holds.values()):
        fail("a held input must be 0 or 1")
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int SHIFTS = {shifts};")
    lines.append("")
    connections = []
    for name, (direction, port_width) in sorted(ports.items()):
        vector = f"[{port_width - 1}:0] " if port_width > 1 else ""
        if direction == "input":
            value = holds.get(name, "0")
            lines.append(f"  logic {vector}{name} = '{value};")
            connections.append(f".{name}({name})")
        elif name == "scan_out":
            lines.append(f"  wire {vector}{name};")
            connections.append(f".{name}({name})")
        else:
            connections.append(f".{name}()")
    lines.append("")
    lines.append(f"  {args.top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")
    for clock in args.clock:
        lines.append(f"  always #5 {clock} = ~{clock};")
    lines.append("")

    def table(kind, name, values):
        lines.append(f"  {kind} {name} [CHAINS] = '{{{', '.join(values)}}};")

    table("string", "label", [f'"{chain[0]}"' for chain in chains])
    table("int", "in_bit", [str(chain[1]) for chain in chains])
    table("int", "out_bit", [str(chain[2]) for chain in chains])
    table("int", "length", [str(chain[3]) for chain in chains])
    table("bit", "inverted", [f"1'b{(chain[3] + chain[4]) % 2}" for chain in chains])
    lines.append("  logic [SHIFTS-1:0] pattern [CHAINS];")
    lines.append("")
    lines.append("  initial begin")
    for index, bits in enumerate(patterns):
        lines.append(f"    pattern[{index}] = {pattern_literal(bits, shifts)};")
    lines.append("""  end

  // shift
  // Inputs change and outputs are read halfway through the low phase, after
  // the flops have settled from the last rising edge.
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic first_seen [CHAINS];
  int passed;
  int failed;

  initial begin
    // Shifting drives the memories' inputs at random, which their models'
    // assertions would report as collisions.
    $assertoff;
    #2.5;
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= length[chain]) begin
          logic expected;
          logic seen;
          expected = pattern[chain][shift - length[chain]] ^ inverted[chain];
          seen = scan_out[out_bit[chain]];
          if (seen !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = shift;
              first_seen[chain] = seen;
            end
            wrong[chain]++;
          end
        end
        if (shift < SHIFTS) begin
          scan_in[in_bit[chain]] = pattern[chain][shift];
        end
      end
      #10;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL %s: %0d of %0d bits wrong at scan_out[%0d], first after %0d shifts (%b)",
                 label[chain], wrong[chain], SHIFTS + 1 - length[chain], out_bit[chain],
                 first_wrong[chain], first_seen[chain]);
      end
    end
    if (failed > 0) begin
      $fatal(1, "scan shift: %0d passed, %0d failed", passed, failed);
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule""")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"write_bench: {len(chains)} chains, {shifts} shifts, longest {shifts - args.extra}, into {args.out}")


if __name__ == "__main__":
    main()
