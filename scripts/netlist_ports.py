#!/usr/bin/env python3
# Port header for the netlist benches

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from verilog_netlist import NetlistError, Reader  # noqa: E402

CLOCK_OUTPUT = re.compile(r"^clk_out_")
TEST_OUTPUT = re.compile(r"^scan_out$")
CONTROL = re.compile(r"_(valid|ready)$")


def progress(message):
    print(f"netlist_ports: {message}", flush=True)


def read_ports(path, top):
    """Ports of one module, read from its header and declarations only."""
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise NetlistError(f"{path} has no module {top}")
    port_list = text.index(";", start.start()) + 1
    body = re.compile(r"^[ \t]*(wire\b|assign\b|endmodule\b|[A-Za-z_\\]\S*[ \t]+\S+[ \t]*\()", re.M)
    match = body.search(text, port_list)
    header = text[start.start():match.start() if match else len(text)]
    reader = Reader(header + "\nendmodule\n", path)
    reader.take("module")
    module = reader.module()
    ports = []
    for name in module.order:
        port = module.ports[name]
        span = module.vectors.get(name)
        ports.append((name, port.direction, span))
    return ports


def valid_of(name, outputs):
    """The valid that qualifies a payload output: the nearest _valid output on the same channel."""
    parts = name.split("_")
    while len(parts) > 1:
        parts.pop()
        candidate = "_".join(parts) + "_valid"
        if candidate in outputs and outputs[candidate] is None:
            return candidate
    return None


def classify(ports):
    """Split the outputs into controls, which must always be known, and payloads, which must be known while
    the valid of their channel is high."""
    outputs = {name: span for name, direction, span in ports if direction == "output"}
    controls, payloads, unchecked = [], [], []
    for name, span in outputs.items():
        valid = valid_of(name, outputs)
        if TEST_OUTPUT.match(name):
            unchecked.append((name, "test output, the last flop of a chain, which no reset clears"))
        elif CONTROL.search(name) or CLOCK_OUTPUT.match(name) or (span is None and valid is None):
            if span is not None:
                raise NetlistError(f"control output {name} is a bus")
            controls.append(name)
        elif valid is None:
            raise NetlistError(f"output {name} is a bus with no valid on its channel")
        else:
            payloads.append((name, valid))
    return controls, payloads, unchecked


def width(span):
    return f" [{span[0]}:{span[1]}]" if span else ""


def write_header(path, top, ports, controls, payloads, unchecked):
    lines = [f"// Ports of {top}, read from its netlist", ""]

    # Declare every port
    for name, direction, span in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"{kind}{width(span)} {name};")
    lines.append("")

    # Instantiate the level
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    lines += [f"{top} dut (", connections, ");", ""]

    # Hold every input idle: no valid, and every partner ready
    lines.append("task automatic idle_inputs();")
    for name, direction, _ in ports:
        if direction == "input":
            lines.append(f"    {name} = '{1 if name.endswith('_ready') else 0};")
    lines += ["endtask", ""]

    # List the outputs by class
    lines.append(f"localparam int CONTROL_OUTPUTS = {len(controls)};")
    lines.append("localparam string CONTROL_NAMES [CONTROL_OUTPUTS] = '{")
    lines.append(",\n".join(f'    "{name}"' for name in controls))
    lines += ["};", ""]
    lines.append("task automatic list_outputs();")
    for name in controls:
        lines.append(f'    $display("xreset: checked always     {name}");')
    for name, valid in payloads:
        lines.append(f'    $display("xreset: checked with valid {name} ({valid})");')
    for name, reason in unchecked:
        lines.append(f'    $display("xreset: not checked        {name}: {reason}");')
    lines += ["endtask", ""]

    # Count the unknown control outputs
    lines.append("function automatic int unknown_controls();")
    lines.append("    int count = 0;")
    lines += [f"    count += int'($isunknown({name}));" for name in controls]
    lines += ["    return count;", "endfunction", ""]

    # Name the payloads that are unknown
    lines.append("task automatic report_payloads(string phase);")
    lines.append("    string names = \"\";")
    for name, valid in payloads:
        lines.append(f'    if ($isunknown({name})) names = {{names, " {name}"}};')
    lines.append('    $display("xreset: %s, payloads unknown with their valid low:%s", phase, names == "" ? " none" : names);')
    lines += ["endtask", ""]

    # Name every unknown output that must be known
    lines.append("function automatic int check_outputs(string phase);")
    lines.append("    int errors = 0;")
    for name in controls:
        lines.append(f"    if ($isunknown({name})) begin")
        lines.append(f'        $error("xreset: FAIL %s: control output {name} is %b", phase, {name});')
        lines.append("        errors++;")
        lines.append("    end")
    for name, valid in payloads:
        lines.append(f"    if ({valid} === 1'b1 && $isunknown({name})) begin")
        lines.append(f'        $error("xreset: FAIL %s: {name} is %h while {valid} is high", phase, {name});')
        lines.append("        errors++;")
        lines.append("    end")
    lines += ["    return errors;", "endfunction", ""]

    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--header", type=Path, required=True)
    args = parser.parse_args()
    try:
        ports = read_ports(args.netlist, args.top)
        controls, payloads, unchecked = classify(ports)
    except (NetlistError, OSError) as error:
        progress(f"FAIL {error}")
        return 1
    progress(f"{args.top}: {len(ports)} ports, {len(controls)} control outputs, {len(payloads)} payload buses, "
             f"{len(unchecked)} unchecked")
    write_header(args.header, args.top, ports, controls, payloads, unchecked)
    progress(f"written to {args.header}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
