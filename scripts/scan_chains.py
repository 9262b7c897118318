#!/usr/bin/env python3

import argparse
import sys

from netlist import Netlist, buffer_output, is_buffer, is_inverter, is_scan_flop


# Scan inputs and scan_out ports that a net reaches through buffers and inverters
def reached(netlist, net, inverted):
    found = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.outputs and net.startswith("scan_out["):
            found.append(("port", net, inverted))
        for instance, pin in netlist.loads.get(net, []):
            if pin == "SCD":
                found.append(("flop", instance, inverted))
            elif is_buffer(instance):
                pending.append((buffer_output(instance), inverted ^ is_inverter(instance)))
    return found


def clock_port(netlist, flop):
    net = flop.pins.get("CLK", "")
    for _ in range(64):
        if net in netlist.inputs:
            return net
        driver = netlist.drivers.get(net)
        if driver is None:
            break
        instance, _ = driver
        if "GCLK" in instance.pins:
            net = instance.pins.get("CLK", "")
        elif is_buffer(instance):
            net = instance.pins.get("A", "")
        else:
            break
    return "none"


def trace(netlist, chain):
    flops = []
    inverted = False
    net = f"scan_in[{chain}]"
    if net not in netlist.inputs:
        return flops, inverted, f"the netlist has no port {net}"
    on_chain = set()
    while True:
        ends = reached(netlist, net, inverted)
        where = f"after {flops[-1].name}" if flops else f"at {net}"
        if len(ends) != 1:
            return flops, inverted, f"breaks {where}: it reaches {len(ends)} scan inputs or scan outputs"
        kind, end, inverted = ends[0]
        if kind == "port":
            if end != f"scan_out[{chain}]":
                return flops, inverted, f"ends at {end} {where}"
            return flops, inverted, None
        if end.name in on_chain:
            return flops, inverted, f"loops back to {end.name}"
        on_chain.add(end.name)
        flops.append(end)
        net = end.pins.get("Q", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="capon_bf")
    parser.add_argument("--plusargs", help="file for the shift bench: chain lengths and polarities")
    parser.add_argument("--listing", help="file with every chain's flops in shift order")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)
    chains = len([port for port in netlist.inputs if port.startswith("scan_in[")])
    if chains == 0 or chains != len([port for port in netlist.outputs if port.startswith("scan_out[")]):
        print(f"FAIL {args.top} has no scan_in and scan_out buses of one width")
        sys.exit(1)
    scan_flops = {name for name, instance in netlist.instances.items() if is_scan_flop(instance)}

    failures = 0
    chained = set()
    plusargs = []
    listing = []
    print(f"{'chain':>5} {'flops':>6} {'clock':>9} {'inverted':>8}  first and last flop")
    for chain in range(chains):
        flops, inverted, problem = trace(netlist, chain)
        domains = sorted({clock_port(netlist, flop) for flop in flops})
        if problem is None and not flops:
            problem = "holds no flop"
        if problem is None and len(domains) != 1:
            problem = f"mixes the clocks {' '.join(domains)}"
        if problem is None and domains[0] == "none":
            problem = "has a flop whose clock comes from no clock port"
        if problem:
            print(f"FAIL chain {chain} {problem} ({len(flops)} flops traced)")
            failures += 1
            continue
        chained.update(flop.name for flop in flops)
        print(f"{chain:>5} {len(flops):>6} {domains[0]:>9} {'yes' if inverted else 'no':>8}  {flops[0].name} .. {flops[-1].name}")
        plusargs.append(f"+chain_length_{chain}={len(flops)}")
        plusargs.append(f"+chain_inverted_{chain}={int(inverted)}")
        listing.append(f"chain {chain} {len(flops)} {domains[0]}")
        listing.extend(f"  {flop.name}" for flop in flops)

    unchained = sorted(scan_flops - chained)
    if unchained and not failures:
        print(f"FAIL {len(unchained)} scan flops are on no chain, such as {unchained[0]}")
        failures += 1
    print(f"{len(chained)} of {len(scan_flops)} scan flops on {chains - failures} whole chains")

    if args.plusargs:
        with open(args.plusargs, "w") as target:
            target.write("\n".join(plusargs) + "\n")
    if args.listing:
        with open(args.listing, "w") as target:
            target.write("\n".join(listing) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
