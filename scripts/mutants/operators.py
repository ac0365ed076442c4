import re

CONDITION = re.compile(r"^(?P<head>\s*(?:end\s+)?(?:else\s+)?if\s*\()(?P<condition>.+)(?P<tail>\)\s*(?:begin)?\s*(?://.*)?)$")
SENSITIVITY_RESET = re.compile(r"\s+or\s+(?:posedge|negedge)\s+\w+")
SIZED_DECIMAL = re.compile(r"\b(\d+)'d(\d+)\b")
COMPARED_DECIMAL = re.compile(r"(==|!=|<=|>=|<|>)\s*(\d+)\b(?!')")
FREQUENCY = re.compile(r"FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+(?P<value>\d+(?:\.\d+)?)\s*MHZ", re.I)
IO_TYPE = re.compile(r"IO_TYPE=(?P<value>\w+)")
LOCATE = re.compile(r"^\s*LOCATE\s+COMP\s+\"[^\"]+\"\s+SITE\s+\"[^\"]+\"\s*;")
NEXTPNR_OPTION = re.compile(r"\s--(?P<name>speed|package|85k|detailed-timing-report|lpf|pre-place)\b(?:\s+(?![-\\])\S+)?")
IO_TYPE_SWAP = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}


def invert_condition(line):
    match = CONDITION.match(line)
    if not match or match["condition"].count("(") != match["condition"].count(")"):
        return None
    original = match["head"] + match["condition"] + ")"
    return original, match["head"] + "!(" + match["condition"] + "))"


def swap_add_sub(line):
    code = line.split("//")[0]
    if " + " in code:
        return " + ", " - "
    if " - " in code:
        return " - ", " + "
    return None


def constant_off_by_one(line):
    code = line.split("//")[0]
    match = SIZED_DECIMAL.search(code)
    if match:
        return match.group(0), f"{match.group(1)}'d{int(match.group(2)) + 1}"
    match = COMPARED_DECIMAL.search(code)
    if match:
        return match.group(0), f"{match.group(1)} {int(match.group(2)) + 1}"
    return None


def drop_reset_term(line):
    if "always" not in line:
        return None
    match = SENSITIVITY_RESET.search(line)
    if not match:
        return None
    return match.group(0), ""


def swap_and_or(line):
    code = line.split("//")[0]
    if "&&" in code:
        return "&&", "||"
    if "||" in code:
        return "||", "&&"
    return None


def flip_bit_constant(line):
    code = line.split("//")[0]
    if "1'b0" in code:
        return "1'b0", "1'b1"
    if "1'b1" in code:
        return "1'b1", "1'b0"
    return None


def swap_equality(line):
    code = line.split("//")[0]
    if "==" in code and "===" not in code:
        return "==", "!="
    if "!=" in code and "!==" not in code:
        return "!=", "=="
    return None


def lpf_frequency(line):
    match = FREQUENCY.search(line)
    if not match:
        return None
    value = float(match["value"])
    return match.group(0), match.group(0).replace(match["value"], f"{value / 2:g}")


def lpf_io_type(line):
    match = IO_TYPE.search(line)
    if not match or match["value"] not in IO_TYPE_SWAP:
        return None
    return match.group(0), "IO_TYPE=" + IO_TYPE_SWAP[match["value"]]


def lpf_drop_locate(line):
    if not LOCATE.match(line):
        return None
    return line.strip(), ""


def flow_drop_option(line):
    match = NEXTPNR_OPTION.search(line)
    if not match:
        return None
    return match.group(0), ""


VERILOG = [invert_condition, swap_add_sub, constant_off_by_one, drop_reset_term,
           swap_and_or, flip_bit_constant, swap_equality]
CONSTRAINTS = [lpf_frequency, lpf_io_type, lpf_drop_locate]
FLOW = [flow_drop_option]
BY_NAME = {operator.__name__.replace("_", "-"): operator for operator in VERILOG + CONSTRAINTS + FLOW}


def for_file(path):
    if path.endswith(".v") or path.endswith(".vh"):
        return VERILOG
    if path.endswith(".lpf"):
        return CONSTRAINTS
    if path.endswith(".mk") or path.endswith(".tcl"):
        return FLOW
    return []


def is_code(path, line):
    text = line.strip()
    if not text:
        return False
    if path.endswith((".v", ".vh")):
        return not text.startswith("//")
    return not text.startswith("#")
