"""Plants one scan fault at a time in a copy of a netlist, and the scan shift check must fail on each for the expected reason."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift


def written(net):
    """A net as it is written in the netlist."""
    return net + " " if net.startswith("\\") else net


def reconnect(text, instance, pin, net):
    """The netlist with one pin of an instance moved to another net."""
    start = re.search(rf"(?<=\s){re.escape(written(instance))}\s*\(", text).start()
    end = text.index(";", start)
    statement, count = re.subn(rf"\.{pin}\(\s*(?:\\\S+ |[^)\s]+)\s*\)", lambda _: f".{pin}({written(net)})", text[start:end])
    if count != 1:
        raise ValueError(f"pin {pin} of {instance} not found")
    return text[:start] + statement + text[end:]


def add_net(text, net, driver=None):
    """The netlist with a new wire, and a cell driving it if one is given."""
    first_wire = re.search(r"^\s*wire\b", text, re.M).start()
    text = text[:first_wire] + f" wire {net};\n" + text[first_wire:]
    if driver:
        end = text.rindex("endmodule")
        text = text[:end] + driver + "\n" + text[end:]
    return text


TIE_LOW = " TIELOx1_ASAP7_75t_R scan_fault_tie (.L(scan_fault_low));"


def middle(chains, index):
    flops = chains[index].flops
    return flops[len(flops) // 2]


def cut_chain(text, netlist, chains):
    """The SI pin of chain 3's middle flop left on a wire that nothing drives."""
    return reconnect(add_net(text, "scan_fault_open"), middle(chains, 3), "SI", "scan_fault_open")


def crossed_chains(text, netlist, chains):
    """The SI pin of chain 7's middle flop tied to the QN net of chain 8's middle flop."""
    other = netlist.instances[middle(chains, 8)][1]["QN"][0]
    return reconnect(text, middle(chains, 7), "SI", other)


def skipped_flop(text, netlist, chains):
    """The SI pin of chain 9's middle flop tied to the SI net of the flop before it, which leaves that flop off the chain."""
    flops = chains[9].flops
    position = len(flops) // 2
    earlier = netlist.instances[flops[position - 1]][1]["SI"][0]
    return reconnect(text, flops[position], "SI", earlier)


def scan_enable_low(text, netlist, chains):
    """The SE pin of chain 11's middle flop tied low, so that it captures D while the rest shift."""
    return reconnect(add_net(text, "scan_fault_low", TIE_LOW), middle(chains, 11), "SE", "scan_fault_low")


def stopped_clock_gate(text, netlist, chains):
    """The SE pin of the first clock gate tied low, so that its clock follows the functional enable."""
    gate = min(name for name, (master, _) in netlist.instances.items() if master.startswith("ICG"))
    return reconnect(add_net(text, "scan_fault_low", TIE_LOW), gate, "SE", "scan_fault_low")


FAULTS = {
    "cut_chain": (cut_chain, r"^chain  3  FAIL cannot trace: net \S+ has no driver"),
    "crossed_chains": (crossed_chains, r"^chain  7  FAIL cannot trace: reaches the input scan_in\[8\]"),
    "skipped_flop": (skipped_flop, r"^FAIL 1 scan flops are on no chain"),
    "scan_enable_low": (scan_enable_low, r"^chain 11  core_clk .*  FAIL "),
    "stopped_clock_gate": (stopped_clock_gate, r"^chain +\d+  core_clk .*  FAIL "),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--command", required=True, help="simulator command, with FILES for the file list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    original = Path(args.netlist).read_text()
    netlist = scan_shift.Netlist(args.netlist)
    models = scan_shift.Models(scan_shift.kit_folder(), ROOT / "sim")
    tracer = scan_shift.Tracer(netlist, models)
    chains = [tracer.trace(index) for index in range(len(netlist.bits("scan_in")))]
    broken = [str(chain.index) for chain in chains if chain.error]
    if broken:
        sys.exit(f"scan faults: chains {', '.join(broken)} of {args.netlist} cannot be traced, so no fault is planted")

    # The unfaulted netlist must pass first, or a failure below would prove nothing
    cases = [("unfaulted", None, None)] + [(name, plant, pattern) for name, (plant, pattern) in FAULTS.items()]
    passed, failed = 0, 0
    for name, plant, pattern in cases:
        path = Path(args.netlist)
        if plant:
            path = out / f"{name}.v"
            path.write_text(plant(original, netlist, chains))
        result = subprocess.run([sys.executable, str(ROOT / "scripts/scan_shift.py"), "--netlist", str(path), "--command", args.command,
                                 "--out", str(out / name)], capture_output=True, text=True)
        (out / f"{name}.log").write_text(result.stdout + result.stderr)
        if not plant:
            good = result.returncode == 0
            summary = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else f"exit {result.returncode}"
            print(f"{'passed' if good else 'FAILED'} {name}: {summary}")
        else:
            lines = [line for line in result.stdout.splitlines() if re.match(pattern, line)]
            good = result.returncode != 0 and bool(lines)
            if good:
                print(f"caught {name}: {lines[0]}")
            else:
                print(f"MISSED {name}: exit {result.returncode}, no line like '{pattern}' ({out / f'{name}.log'})")
        passed += good
        failed += not good
    print(f"scan faults: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
