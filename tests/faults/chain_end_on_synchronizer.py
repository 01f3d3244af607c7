#!/usr/bin/env python3
"""Restitch a scan chain of a placed DEF so that it ends on a synchronizer's first stage."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/fde/3_2_place.def")
    parser.add_argument("--stage", default="u_core_regs.u_req_sync.stage1_q", help="register, without its suffix")
    args = parser.parse_args()

    text = open(args.def_file).read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    items = section.group(1).split(";")
    masters = dict(re.findall(r"^\s*- (\S+) (\S+) \+", re.search(r"^COMPONENTS.*?^END COMPONENTS", text,
                                                                   re.S | re.M).group(0), re.M))
    stage = next(name for name in masters if re.sub(r"\$.*$", "", name) == args.stage)

    def net_of(owner, pin):
        found = [index for index, item in enumerate(items) if f"( {owner} {pin} )" in item]
        if len(found) != 1:
            raise SystemExit(f"{owner} {pin} is on {len(found)} nets")
        return found[0]

    def sinks(index):
        return re.findall(r"\( (\S+) (\S+) \)", items[index])

    # the next scan input or scan_out buffer on a net, through the buffers
    # and inverters that placement put on the chain
    def next_in_chain(index, depth=0):
        for owner, pin in sinks(index):
            if pin == "SI":
                return "flop", owner
        for owner, pin in sinks(index):
            if owner == "PIN" or pin != "A" or depth > 8:
                continue
            output = net_of(owner, "Y")
            if "( PIN scan_out" in items[output]:
                return "port", owner
            if masters[owner].startswith(("BUF", "INV", "HB")):
                found = next_in_chain(output, depth + 1)
                if found:
                    return found
        return None

    found = next_in_chain(net_of(stage, "QN"))
    if found is None or found[0] == "port":
        raise SystemExit(f"{stage} does not lead to another scan flop")
    following = current = found[1]
    while True:
        found = next_in_chain(net_of(current, "QN"))
        if found is None:
            raise SystemExit(f"chain after {stage} stops at {current}")
        if found[0] == "port":
            port_buffer = found[1]
            break
        current = found[1]

    # take the stage out of the chain and hang it on the end
    before = net_of(stage, "SI")
    items[before] = items[before].replace(f"( {stage} SI )", f"( {following} SI )")
    for index in [index for index, item in enumerate(items) if f"( {following} SI )" in item and index != before]:
        items[index] = items[index].replace(f" ( {following} SI )", "")
    end = net_of(port_buffer, "A")
    items[end] = items[end].replace(f"( {port_buffer} A )", f"( {stage} SI )")
    after = net_of(stage, "QN")
    tail = items[after].find(" + ") if " + " in items[after] else len(items[after].rstrip())
    items[after] = items[after][:tail] + f" ( {port_buffer} A )" + items[after][tail:]
    port = re.search(r"PIN (scan_out\[\d+\])", items[net_of(port_buffer, "Y")]).group(1)

    text = text[:section.start(1)] + ";".join(items) + text[section.end(1):]
    open(args.def_file, "w").write(text)
    print(f"{stage} moved from before {following} to the end of the chain at {port}, after {current}")


if __name__ == "__main__":
    main()
