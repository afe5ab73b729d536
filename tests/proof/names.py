# ----------------------------------------------------------------------------
# names.py  Names of netlist bits, shared by the gate proof's scripts
# ----------------------------------------------------------------------------
"""The public name of each bit of a Yosys JSON module, the shortest: for a
register's output its own name before a port that shows it, for other bits
a port's name first."""

REGISTER_TYPES = {"$dff", "$adff", "$aldff", "$sdff", "$dffsr", "$dffe", "$adffe",
                  "$aldffe", "$sdffe", "$sdffce", "$dffsre"}


def bit_names(module):
    ports = module["ports"]
    register_outputs = {b for c in module["cells"].values() if c["type"] in REGISTER_TYPES
                        for b in c["connections"]["Q"]}
    names = {}
    for net_name, net in module["netnames"].items():
        if net.get("hide_name", 0):
            continue
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            label = net_name if len(net["bits"]) == 1 else f"{net_name}[{index + net.get('offset', 0)}]"
            is_port = net_name in ports
            rank = (is_port if bit in register_outputs else not is_port, len(label))
            if bit not in names or rank < names[bit][0]:
                names[bit] = (rank, label)
    return {bit: label for bit, (rank, label) in names.items()}
