import re

BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(INV|CKINV)")
SCAN_FLOP = re.compile(r"SDF[HL]")
PLAIN_STATE = re.compile(r"(DFF|DHL|DLL)")


class ChainError(Exception):
    pass


def trace_module(module, modules, cache):
    if module.name in cache:
        return cache[module.name]
    loads = module.connections()
    outputs = {}
    for port, direction in module.ports.items():
        if direction == "output":
            for bit in module.port_bits(port):
                outputs[module.net(bit)] = bit
    chains = {}
    for start in module.port_bits("scan_in") if "scan_in" in module.ports else []:
        try:
            chains[start] = trace_chain(module, modules, cache, loads, outputs, start)
        except ChainError as error:
            chains[start] = error
    cache[module.name] = chains
    return chains


def successors(module, modules, loads, outputs, net, parity):
    found = []
    frontier = [(net, parity)]
    seen = set()
    while frontier:
        net, parity = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs and outputs[net].startswith("scan_out["):
            found.append(("port", outputs[net], parity))
        for instance, pin in loads.get(net, []):
            master, pins = module.instances[instance]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, parity))
            elif master in modules and pin.startswith("scan_in["):
                found.append(("block", (instance, pin), parity))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                if "Y" in pins:
                    frontier.append((module.net(pins["Y"]), parity ^ bool(INVERTER.match(master))))
    return found


def trace_chain(module, modules, cache, loads, outputs, start):
    elements = []
    parity = 0
    net = module.net(start)
    limit = len(module.instances) + 1
    while True:
        found = successors(module, modules, loads, outputs, net, parity)
        if len(found) != 1:
            place = elements[-1][0] if elements else start
            if not found:
                raise ChainError(f"{module.name}: chain from {start} stops after {place}")
            raise ChainError(f"{module.name}: chain from {start} forks after {place} into "
                             + ", ".join(str(item[1]) for item in found[:4]))
        kind, item, parity = found[0]
        if kind == "port":
            return {"end": item, "elements": elements, "parity": parity}
        if kind == "flop":
            master, pins = module.instances[item]
            elements.append((item, "fall" if master.startswith("SDFL") else "rise"))
            parity ^= 1
            if "QN" not in pins:
                raise ChainError(f"{module.name}: scan flop {item} drives nothing")
            net = module.net(pins["QN"])
        else:
            instance, pin = item
            master, pins = module.instances[instance]
            inner = trace_module(modules[master], modules, cache)[pin]
            if isinstance(inner, ChainError):
                raise ChainError(f"{instance}: {inner}")
            elements += [(f"{instance}/{name}", edge) for name, edge in inner["elements"]]
            parity ^= inner["parity"]
            if inner["end"] not in pins:
                raise ChainError(f"{module.name}: {instance} pin {inner['end']} is not connected")
            net = module.net(pins[inner["end"]])
        if len(elements) > limit * 4:
            raise ChainError(f"{module.name}: chain from {start} loops")


def state_elements(module, modules, prefix=""):
    scan = []
    plain = []
    for instance, (master, pins) in module.instances.items():
        if SCAN_FLOP.match(master):
            scan.append(prefix + instance)
        elif PLAIN_STATE.match(master):
            plain.append(prefix + instance)
        elif master in modules:
            inner_scan, inner_plain = state_elements(modules[master], modules, f"{prefix}{instance}/")
            scan += inner_scan
            plain += inner_plain
    return scan, plain


# shift delay in scan_tb's sampling: a bit is driven just after a rising edge and the
# output is sampled just before one; times count half periods from that rising edge
def shift_delay(elements):
    time = 0
    for _, edge in elements:
        time += 1
        if (edge == "rise") != (time % 2 == 0):
            time += 1
    return time // 2 + 1


def trace_design(top, modules, owners):
    faults = []
    report = []
    chains = trace_module(top, modules, {})
    starts = top.port_bits("scan_in")
    starts.reverse()
    table_values = []
    chained = {}
    for index, start in enumerate(starts):
        chain = chains[start]
        if isinstance(chain, ChainError):
            faults.append(f"chain {index}: {chain}")
            table_values.append(0)
            continue
        elements = chain["elements"]
        if chain["end"] != f"scan_out[{index}]":
            faults.append(f"chain {index} from {start} ends at {chain['end']}")
        if not elements:
            faults.append(f"chain {index} holds no flop")
        for name, _ in elements:
            if name in chained:
                faults.append(f"flop {name} is on chains {chained[name]} and {index}")
            chained[name] = index
        if owners:
            owner = owners[index * len(owners) // len(starts)]
            strangers = [name for name, _ in elements if (owner == "-") != ("/" not in name)
                         or (owner != "-" and not name.startswith(owner + "/"))]
            if strangers:
                faults.append(f"chain {index} belongs to {owner} but holds {len(strangers)} other flops, "
                              f"first {strangers[0]}")
        delay = shift_delay(elements) if elements else 0
        table_values.append(delay * 2 + chain["parity"])
        report.append(f"chain {index} flops {len(elements)} falling {sum(e == 'fall' for _, e in elements)} "
                      f"inverting {chain['parity']} delay {delay} first {elements[0][0] if elements else '-'} "
                      f"last {elements[-1][0] if elements else '-'}")

    scan, plain = state_elements(top, modules)
    unchained = [name for name in scan if name not in chained]
    report.append(f"scan flops {len(scan)} on chains {len(chained)} chains {len(starts)}")
    if not scan:
        faults.append("no scan flop in the design")
    if unchained:
        faults.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    if plain:
        faults.append(f"{len(plain)} flops or latches without scan, first {plain[0]}")

    return report, faults, table_values, len(chained)
