#!/usr/bin/env python3
# Latency probes on the layout netlists

import argparse
import re
import sys

# Synthesis names each register bit after its RTL register, its bit and its cell type, such as
# u_agc0.gain_q[3]$_DFF_PN0_ in the flattened top or pwr_valid_pin_q$_DFF_PN0_ in the tuner.
REGISTER = re.compile(r"^(?P<base>.+?)(\[(?P<bit>\d+)\])?\$_[A-Z0-9]+(_[A-Z0-9]+)*_$")
INSTANCE = re.compile(r"^\s*(?P<cell>[A-Za-z_][A-Za-z0-9_$]*)\s+(?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(",
                      flags=re.M)
FLOP = re.compile(r"^sg13g2_s?df")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}

# Probe macro, level, register (with {k} for the channel) and width
PROBES = [
    ("SAMPLE_PROBE", "ddc_tuner", "smp_data_pin_q", 24),
    ("POWER_PROBE", "ddc_tuner", "pwr_data_pin_q", 16),
    ("POWER_VALID", "ddc_tuner", "pwr_valid_pin_q", 0),
    ("GAIN_PROBE", "ddc_top", "u_agc{k}.gain_q", 13),
]
CHANNELS = 4


class ProbeError(Exception):
    pass


def registers_of(path, module):
    """Register bits of one module as {(base, bit): (cell, instance)}, bit None for a scalar."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if match is None:
        raise ProbeError(f"no module {module} in {path}")
    found = {}
    for instance in INSTANCE.finditer(match.group(1)):
        cell, name = instance.group("cell"), instance.group("name")
        if cell in KEYWORDS:
            continue
        plain = name[1:] if name.startswith("\\") else name
        register = REGISTER.match(plain)
        if register is None:
            continue
        bit = register.group("bit")
        key = (register.group("base"), None if bit is None else int(bit))
        if key in found:
            raise ProbeError(f"{module}: two cells for {key[0]} bit {key[1]}")
        found[key] = (cell, name)
    return found


def reference(prefix, cell, name):
    if not FLOP.match(cell):
        raise ProbeError(f"{name} is a {cell}, not a flop")
    return f"{prefix}{name} .Q" if name.startswith("\\") else f"{prefix}{name}.Q"


def bits_expression(registers, level, base, width, prefix):
    """Concatenation of the register's Q pins, most significant bit first."""
    if width == 0:
        if (base, None) not in registers:
            raise ProbeError(f"{level} has no register {base}")
        return reference(prefix, *registers[(base, None)])
    present = sorted(bit for name, bit in registers if name == base and bit is not None)
    if not present:
        raise ProbeError(f"{level} has no register {base}")
    missing = sorted(set(range(width)) - set(present))
    extra = sorted(set(present) - set(range(width)))
    if missing or extra:
        raise ProbeError(f"{level} register {base} has bits {present[0]} to {present[-1]} of {len(present)}, "
                         f"{width} wanted (missing {missing}, extra {extra})")
    return "{" + ", ".join(reference(prefix, *registers[(base, bit)]) for bit in range(width - 1, -1, -1)) + "}"


def bits_word(width):
    return "1 bit" if width == 0 else f"{width} bits"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="routed netlist of ddc_top")
    parser.add_argument("--tuner", required=True, help="routed netlist of ddc_tuner")
    parser.add_argument("--out", required=True, help="include file with the probe macros")
    args = parser.parse_args()

    try:
        registers = {"ddc_top": registers_of(args.top, "ddc_top"), "ddc_tuner": registers_of(args.tuner, "ddc_tuner")}
        lines = ["// Latency probes on the layout netlists, made by scripts/latency_probes.py", "",
                 "`define LATENCY_PROBES"]
        for macro, level, base, width in PROBES:
            if level == "ddc_tuner":
                body = bits_expression(registers[level], level, base, width, "dut.u_tuner``k.")
                print(f"probes: {macro} is {base} in each tuner, {bits_word(width)}")
            else:
                # The channel sits inside an escaped name, where a macro argument can't be pasted,
                # so each channel gets its own expression.
                choices = [bits_expression(registers[level], level, base.format(k=k), width, "dut.")
                           for k in range(CHANNELS)]
                body = "(" + " : ".join(f"(k) == {k} ? {choice}" for k, choice in enumerate(choices[:-1]))
                body += f" : {choices[-1]})"
                print(f"probes: {macro} is {base.format(k='k')} of the top, {bits_word(width)}, "
                      f"{CHANNELS} channels")
            lines.append(f"`define {macro}(k) {body}")
    except (OSError, ProbeError) as error:
        print(f"probes: {error}")
        return 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"probes: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
