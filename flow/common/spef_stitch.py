#!/usr/bin/env python3
"""SPEF stitching across block boundaries"""
import argparse
import sys

CAP_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def fail(message):
    print(f"spef_stitch: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


class Spef:
    """Header, name map and the nets that pass a filter, with names resolved"""

    def __init__(self, path, keep):
        self.path = path
        self.names = {}
        self.cap_scale = 1.0
        self.res_scale = 1.0
        self.nets = {}
        self.read(keep)

    def resolve(self, token):
        if not token.startswith("*"):
            return token
        head, colon, tail = token.partition(":")
        return self.names.get(head, head) + colon + tail

    def read(self, keep):
        section = None
        net = None
        try:
            handle = open(self.path)
        except OSError as error:
            fail(f"cannot read {self.path}: {error}")
        with handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                key = words[0]
                if key == "*C_UNIT":
                    self.cap_scale = float(words[1]) * CAP_UNITS[words[2].upper()]
                elif key == "*R_UNIT":
                    self.res_scale = float(words[1]) * RES_UNITS[words[2].upper()]
                elif key == "*NAME_MAP":
                    section = "map"
                elif key == "*PORTS":
                    section = None
                elif section == "map" and key.startswith("*") and len(words) == 2:
                    self.names[key] = words[1]
                elif key == "*D_NET":
                    section = "conn"
                    net = {"name": self.resolve(words[1]), "conn": [], "cap": [], "res": []}
                elif net is None:
                    continue
                elif key == "*CONN":
                    section = "conn"
                elif key == "*CAP":
                    section = "cap"
                elif key == "*RES":
                    section = "res"
                elif key == "*END":
                    if keep(net):
                        self.nets[net["name"]] = net
                    net = None
                    section = None
                elif section == "conn" and key in ("*I", "*P"):
                    net["conn"].append((key, self.resolve(words[1]), " ".join(words[2:])))
                elif section == "cap":
                    nodes = [self.resolve(word) for word in words[1:-1]]
                    net["cap"].append((nodes, float(words[-1]) * self.cap_scale))
                elif section == "res":
                    net["res"].append((self.resolve(words[1]), self.resolve(words[2]), float(words[3]) * self.res_scale))


def main():
    parser = argparse.ArgumentParser(description="Join a top-level SPEF with a block's SPEF on the nets that cross "
                                     "the block's pins, for a netlist in which the block is linked hierarchically.")
    parser.add_argument("top_spef")
    parser.add_argument("block_spef")
    parser.add_argument("--instances", required=True, help="block instances in the top, space separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    instances = args.instances.split()

    # read the top's crossing nets and the block's port nets
    def crossing(net):
        return any(kind == "*I" and node.partition(":")[0] in instances for kind, node, _ in net["conn"])

    def port_net(net):
        return any(kind == "*P" for kind, _, _ in net["conn"])

    top = Spef(args.top_spef, crossing)
    print(f"spef_stitch: {len(top.nets)} nets of {args.top_spef} reach {' '.join(instances)}")
    block = Spef(args.block_spef, port_net)
    by_port = {}
    for net in block.nets.values():
        ports = [node for kind, node, _ in net["conn"] if kind == "*P"]
        if len(ports) > 1:
            fail(f"net {net['name']} of {args.block_spef} joins the ports {' '.join(ports)}")
        by_port[ports[0]] = net
    print(f"spef_stitch: {len(by_port)} port nets in {args.block_spef}")

    # merge each crossing net with the block's port net behind every block pin it reaches
    written = []
    grounded = 0
    unloaded = set()
    for name, net in top.nets.items():
        conn = []
        caps = []
        res = list(net["res"])
        junctions = {}
        for kind, node, rest in net["conn"]:
            instance, _, pin = node.partition(":")
            if kind != "*I" or instance not in instances:
                conn.append((kind, node, rest))
                continue
            offset = 1000000 * (len(junctions) + 1)
            junction = f"{name}:{offset}"
            junctions[node] = junction
            if pin not in by_port:
                unloaded.add(pin)
                continue
            inner = by_port[pin]
            inner_name = inner["name"]

            def rename(node, instance=instance, offset=offset, junction=junction, inner_name=inner_name, pin=pin):
                if node == pin:
                    return junction
                head, colon, tail = node.partition(":")
                if head == inner_name and tail.isdigit():
                    return f"{name}:{offset + 1 + int(tail)}"
                if colon:
                    return f"{instance}/{node}"
                return None

            for inner_kind, inner_node, inner_rest in inner["conn"]:
                if inner_kind == "*I":
                    conn.append(("*I", rename(inner_node), inner_rest))
            for nodes, value in inner["cap"]:
                caps.append(([rename(node) for node in nodes], value, len(nodes) > 1))
            for first, second, value in inner["res"]:
                res.append((rename(first), rename(second), value))
        for nodes, value in net["cap"]:
            caps.append(([junctions.get(node, node) for node in nodes], value, len(nodes) > 1))
        res = [(junctions.get(first, first), junctions.get(second, second), value) for first, second, value in res]

        # Ground each coupling capacitor on this net's own node, as the timer does
        # by default, because the far node may lie in a net that was renamed here.
        own = {node for kind, node, _ in conn} | {node for first, second, _ in res for node in (first, second)}
        own |= {nodes[0] for nodes, _, coupled in caps if not coupled}
        ground = []
        for nodes, value, coupled in caps:
            if coupled:
                nodes = [node for node in nodes if node in own][:1]
                grounded += 1
                if not nodes:
                    continue
            if nodes[0] is None:
                fail(f"unnamed node in net {name}")
            ground.append((nodes[0], value))
        written.append((name, conn, ground, res))

    # write the joined nets
    with open(args.out, "w") as handle:
        handle.write(f'// generated by flow/common/spef_stitch.py from {args.top_spef} and {args.block_spef}\n')
        handle.write('*SPEF "ieee 1481-1999"\n*DESIGN "stitched"\n*DATE ""\n*VENDOR ""\n*PROGRAM "spef_stitch.py"\n*VERSION ""\n')
        handle.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n')
        handle.write("*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n")
        for name, conn, ground, res in written:
            total = sum(value for _, value in ground)
            handle.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
            for kind, node, rest in conn:
                handle.write(f"{kind} {node} {rest}\n")
            handle.write("*CAP\n")
            for index, (node, value) in enumerate(ground, 1):
                handle.write(f"{index} {node} {value:.6g}\n")
            handle.write("*RES\n")
            for index, (first, second, value) in enumerate(res, 1):
                handle.write(f"{index} {first} {second} {value:.6g}\n")
            handle.write("*END\n\n")
    print(f"spef_stitch: wrote {len(written)} joined nets to {args.out} ({grounded} coupling capacitors grounded)")
    if unloaded:
        print(f"spef_stitch: ports without a net inside the block, joined at the pin alone: {' '.join(sorted(unloaded))}")


if __name__ == "__main__":
    main()
