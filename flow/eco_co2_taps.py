import argparse
import random
import re
import sys

# CELL FUNCTIONS
# Output functions of the kit's cells from their Liberty, as Python expressions over pin names.
def liberty_functions(path):
    functions = {}
    cell = None
    pin = None
    direction = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1)
            text = re.sub(r'(\w+)\'', r'!\1', text)
            text = text.replace('!', ' ~').replace('&', ' & ').replace('|', ' | ').replace('^', ' ^ ')
            text = re.sub(r'\)\s+\(', ') & (', text)
            text = re.sub(r'(\w)\s+(?=[\w(~])', r'\1 & ', text)
            functions[cell][pin] = text
    return functions


# NETLIST
def read_netlist(path):
    text = open(path).read()
    name = r'(?:\\\S+\s|[\w\[\]\.\$]+)'
    cells = []
    pattern = re.compile(r'(sky130_fd_sc_hd__\w+)\s+(' + name + r')\s*\((.*?)\);', re.S)
    pin_pattern = re.compile(r'\.(\w+)\(\s*(' + name + r"|\d+'b[01])?\s*\)")
    for master, instance, body in pattern.findall(text):
        pins = {pin: net.strip() for pin, net in pin_pattern.findall(body) if net}
        cells.append((master, instance.strip(), pins))
    return cells


def main():
    parser = argparse.ArgumentParser(description="Find the nets of the collapse's clamp conditions in a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--vectors", type=int, default=512)
    arguments = parser.parse_args()

    functions = liberty_functions(arguments.liberty)
    cells = read_netlist(arguments.netlist)
    width = arguments.vectors
    mask = (1 << width) - 1
    rng = random.Random(1)

    # Registers are sources; every other cell with a function is evaluated.
    value = {"1'b0": 0, "1'b1": mask}
    registers = []
    logic = []
    for master, instance, pins in cells:
        function = functions.get(master, {})
        if "Q" in pins and ("D" in pins or "CLK" in pins or "GATE" in pins or "GATE_N" in pins):
            registers.append((master, instance, pins))
        elif any(pin in function for pin in pins):
            logic.append((master, instance, pins, function))
    for master, instance, pins in registers:
        value[pins["Q"]] = rng.getrandbits(width)
        if "Q_N" in pins:
            value[pins["Q_N"]] = ~value[pins["Q"]] & mask

    # Order the logic so that each cell follows its drivers.
    driver = {}
    for index, (master, instance, pins, function) in enumerate(logic):
        for pin in function:
            if pin in pins:
                driver[pins[pin]] = index
    order = []
    state = [0] * len(logic)
    for start in range(len(logic)):
        if state[start]:
            continue
        stack = [(start, False)]
        while stack:
            index, done = stack.pop()
            if done:
                state[index] = 2
                order.append(index)
                continue
            if state[index]:
                continue
            state[index] = 1
            stack.append((index, True))
            master, instance, pins, function = logic[index]
            for pin, net in pins.items():
                if pin in function:
                    continue
                other = driver.get(net)
                if other is not None and not state[other]:
                    stack.append((other, False))

    def evaluate():
        for index in order:
            master, instance, pins, function = logic[index]
            local = {pin: value.get(net, 0) for pin, net in pins.items() if pin not in function}
            for pin, expression in function.items():
                if pin in pins:
                    value[pins[pin]] = eval(expression, {}, local) & mask

    # Two passes: the quad's input registers take what their logic gives from random states, so that
    # every register of the sums holds a value the RTL can reach.
    evaluate()
    prefix = "\\u_collapse/u_quad/"
    quad_registers = [cell for cell in registers if cell[1].startswith(prefix) and
                      re.match(r'\\u_collapse/u_quad/(outer|inner|g_phase\[\d\]\.g_odd_column\.held_coef)', cell[1])]
    for master, instance, pins in quad_registers:
        value[pins["Q"]] = value.get(pins["D"], 0)
    evaluate()

    # REFERENCE
    # The sums of ffe_collapse_quad from the registers one stage back, as the RTL computes them.
    def register(group, bit):
        net = "\\u_collapse/u_quad/%s[%d]" % (group, bit)
        return value.get(net)

    def word(group, bits):
        result = [0] * width
        for bit in range(bits):
            lanes = register(group, bit)
            if lanes is None:
                sys.exit("no register %s[%d]" % (group, bit))
            for lane in range(width):
                if lanes >> lane & 1:
                    result[lane] |= 1 << bit
        return result

    even = [word("vertical_even[%d]" % j, 15) for j in range(3)]
    odd = [word("vertical_odd[%d]" % j, 13) for j in range(3)]
    coef = word("vertical_coef", 56)
    references = {}
    for q in range(4):
        bits = {20: 0, 19: 0, 18: 0}
        carry = 0
        for lane in range(width):
            vertical = [(odd[j][lane] << 2) if q >= 2 else even[j][lane] for j in range(3)]
            code = coef[lane] >> (14 * q) & 0x3FFF
            signed_code = code - (1 << 14) if code >> 13 else code
            if q % 2 == 1:
                outer = ((vertical[1] + vertical[2]) << 2) & 0x3FFFF
                inner = (signed_code * 64 + 32) & 0x1FFFFF
            else:
                outer = (vertical[0] + vertical[2]) & 0x3FFFF
                six = ((vertical[1] << 2) + (vertical[1] << 1)) & 0x3FFFF
                inner = (six + signed_code * 64 + 32) & 0x1FFFFF
            total = (outer + inner) & 0x1FFFFF
            for bit in bits:
                if total >> bit & 1:
                    bits[bit] |= 1 << lane
            if ((outer & 0x3FFFF) + (inner & 0x3FFFF)) >> 18 & 1:
                carry |= 1 << lane
        references["out_of_range_%d" % q] = bits[20] | bits[19] | bits[18]
        references["negative_%d" % q] = bits[20]
        references["high_%d" % q] = (bits[19] | bits[18]) & ~bits[20] & mask
        references["sum19_or_18_%d" % q] = bits[19] | bits[18]
        references["sum19_%d" % q] = bits[19]
        references["carry18_%d" % q] = carry
        references["sum18_%d" % q] = bits[18]

    # MATCHES
    found = 0
    for name, reference in references.items():
        if reference in (0, mask):
            print("REFERENCE %s is constant over the vectors" % name)
            continue
        matches = [(net, "true") for net, lanes in value.items() if lanes == reference]
        matches += [(net, "inverted") for net, lanes in value.items() if lanes == ~reference & mask]
        for net, polarity in sorted(matches)[:6]:
            print("TAP %s %s %s" % (name, polarity, net))
        found += bool(matches)
    print("TAPS found for %d of %d conditions" % (found, len(references)))


if __name__ == "__main__":
    main()
