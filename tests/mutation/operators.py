# ============================================================================
# operators.py : fault operators for planted-fault runs
# ============================================================================

import re

# New operators are appended to OPERATORS at the end of this file. Rows of
# the committed table name operators, so none is ever renamed or removed.


# ---------------------------------------------------------------- SystemVerilog scanning
def split_comment(line):
    """Code part with string contents blanked, the code part as written, and the comment."""
    blanked = []
    in_string = False
    index = 0
    while index < len(line):
        char = line[index]
        if in_string:
            if char == "\\" and index + 1 < len(line):
                blanked.append("__")
                index += 2
                continue
            if char == '"':
                in_string = False
                blanked.append(char)
            else:
                blanked.append("_")
        elif char == '"':
            in_string = True
            blanked.append(char)
        elif line.startswith("//", index) or line.startswith("/*", index):
            break
        else:
            blanked.append(char)
        index += 1
    cut = len(blanked)
    return "".join(blanked), line[:cut], line[cut:]


def depths(code):
    """Bracket depth before every character."""
    level = 0
    result = []
    for char in code:
        if char in ")]}":
            level -= 1
        result.append(level)
        if char in "([{":
            level += 1
    return result


def matching_close(code, open_index):
    level = 0
    for index in range(open_index, len(code)):
        if code[index] in "([{":
            level += 1
        elif code[index] in ")]}":
            level -= 1
            if level == 0:
                return index
    return None


def inside_brackets(code, position):
    """True when position lies inside a [...] range or index."""
    level = 0
    for char in code[:position]:
        if char == "[":
            level += 1
        elif char == "]":
            level -= 1
    return level > 0


def skipped_sv_line(code):
    stripped = code.strip()
    return (not stripped or "$" in stripped or stripped.startswith("`")
            or re.match(r"(module|endmodule|package|endpackage|import|typedef|function|endfunction"
                        r"|task|endtask|input|output|inout|parameter)\b", stripped) is not None)


LEAD_WORD = re.compile(r"\s*(?:end\b|else\b|begin\b|default\s*:(?!:)|(?:[\w']+\s*,\s*)*[\w']+\s*:(?![:=]))")
ZERO = re.compile(r"^(?:'0|0|\d*'[sS]?[dDhHbBoO]0+|'\{\s*default\s*:\s*'0\s*\})$")


def nonblocking(code):
    """(index of '<=', end of the right-hand side) of a nonblocking assignment, or None."""
    position = 0
    while True:
        match = LEAD_WORD.match(code, position)
        if match and match.end() > position:
            position = match.end()
            continue
        match = re.compile(r"\s*if\s*\(").match(code, position)
        if match:
            closing = matching_close(code, match.end() - 1)
            if closing is None:
                return None
            position = closing + 1
            continue
        break
    level = 0
    target = []
    for index in range(position, len(code)):
        char = code[index]
        if char in "([{":
            level += 1
        elif char in ")]}":
            level -= 1
        if level == 0 and char not in ")]}":
            if code.startswith("<=", index):
                lvalue = "".join(target).strip()
                concatenation = not lvalue and code[position:].lstrip().startswith("{")
                if not concatenation and not re.fullmatch(r"[A-Za-z_][\w$.]*", lvalue):
                    return None
                rest = code[index + 2:].rstrip()
                if not rest.endswith(";"):
                    return None
                return index, len(rest) - 1 + index + 2
            if char in "=!<>?:;+-*/&|^~%'\"":
                return None
            target.append(char)
    return None


def nonblocking_spans(code):
    """Index of every '<=' that is a nonblocking assignment."""
    found = nonblocking(code)
    return {found[0]} if found else set()


def comparison_operators(code):
    """(start, text) of every relational operator outside nonblocking assignments."""
    assignment = nonblocking_spans(code)
    found = []
    index = 0
    while index < len(code):
        two = code[index:index + 2]
        if two in ("<<", ">>", "->", "=>", "<-"):
            index += 2 + (code[index + 2:index + 3] in "<>=")
            continue
        if two in ("<=", ">="):
            if index not in assignment and code[index - 1:index] not in "<>=!":
                found.append((index, two))
            index += 2
            continue
        if code[index] in "<>" and code[index - 1:index] not in "<>=-":
            found.append((index, code[index]))
        index += 1
    return found


LITERAL = re.compile(r"(?<![\w'$.])(?:(\d+)\s*'([sS]?)([dDhHbBoO])\s*([0-9a-fA-F_]+)|(\d+))(?![\w'.])")
BASES = {"d": 10, "h": 16, "b": 2, "o": 8}


def literal_value(match):
    """(value, width, formatter) of a literal, or None for x and z digits or odd forms."""
    if match.group(5) is not None:
        value = int(match.group(5))
        width = max(value.bit_length(), 1)
        return value, width, str
    width = int(match.group(1))
    base = BASES[match.group(3).lower()]
    digits = match.group(4).replace("_", "")
    try:
        value = int(digits, base)
    except ValueError:
        return None
    if width == 0 or value >= 1 << width:
        return None
    prefix = f"{match.group(1)}'{match.group(2)}{match.group(3)}"
    written = match.group(4)
    upper = not any(char in "abcdef" for char in written)

    def formatter(number):
        if base == 10:
            text = str(number)
        else:
            text = format(number, {16: "x", 2: "b", 8: "o"}[base]).rjust(len(digits), "0")
            text = text.upper() if upper else text
        if len(text) == len(digits):
            letters = iter(text)
            text = "".join("_" if char == "_" else next(letters) for char in written)
        return prefix + text
    return value, width, formatter


# ---------------------------------------------------------------- RTL operators
def invert_condition(line, context):
    code, written, comment = split_comment(line)
    if skipped_sv_line(code):
        return []
    sites = []

    # if conditions
    for match in re.finditer(r"\bif\s*\(", code):
        opening = match.end() - 1
        closing = matching_close(code, opening)
        if closing is None:
            continue
        condition = written[opening + 1:closing]
        sites.append(written[:opening + 1] + f"!({condition})" + written[closing:] + comment)

    # ternary conditions, bounded on the left by an assignment, a bracket,
    # a comma, another ternary or a return
    level = depths(code)
    nonblocking = nonblocking_spans(code)
    for position, char in enumerate(code):
        if char != "?":
            continue
        start = None
        index = position - 1
        while index >= 0:
            if level[index] < level[position]:
                if code[index] in "([{":
                    start = index + 1
                break
            if level[index] == level[position]:
                if code[index] in ",?:" and code[index - 1:index + 1] != "::":
                    start = index + 1
                    break
                if code[index] == "=" and code[index - 1:index] not in "=!<>" and code[index + 1:index + 2] != "=":
                    start = index + 1
                    break
                if code[index] == "<" and index in nonblocking:
                    start = index + 2
                    break
                if re.match(r"return\b", code[index:]) and not re.match(r"\w", code[index - 1:index]):
                    start = index + len("return")
                    break
            index -= 1
        if start is None:
            continue
        segment = written[start:position]
        condition = segment.strip()
        if not condition:
            continue
        lead = segment[:len(segment) - len(segment.lstrip())]
        trail = segment[len(segment.rstrip()):]
        sites.append(written[:start] + lead + f"!({condition})" + trail + written[position:] + comment)
    return sites


def swap_and_or(line, context):
    code, written, comment = split_comment(line)
    if skipped_sv_line(code):
        return []
    sites = []
    for match in re.finditer(r"&&|\|\|", code):
        other = "||" if match.group() == "&&" else "&&"
        sites.append(written[:match.start()] + other + written[match.end():] + comment)
    for match in re.finditer(r"(?<=[\w)\]}'\s])(?<![&|~^])([&|])(?![&|=>])", code):
        before = code[:match.start()].rstrip()
        if not before or not re.search(r"[\w)\]}']$", before):
            continue
        if re.search(r"\b(?:begin|else|return|assign)$", before):
            continue
        other = "|" if match.group(1) == "&" else "&"
        sites.append(written[:match.start()] + other + written[match.end():] + comment)
    return sites


def off_by_one(line, context):
    code, written, comment = split_comment(line)
    if skipped_sv_line(code):
        return []
    sites = []
    operators = comparison_operators(code)
    swap = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}
    for start, text in operators:
        sites.append(written[:start] + swap[text] + written[start + len(text):] + comment)

    # constant +1 next to a comparison
    spans = [(start, start + len(text)) for start, text in operators]
    spans += [(m.start(), m.end()) for m in re.finditer(r"[=!]==?", code)
              if m.group() in ("==", "!=", "===", "!==")]
    for match in LITERAL.finditer(code):
        before_end = len(code[:match.start()].rstrip())
        after_start = len(code) - len(code[match.end():].lstrip())
        beside = any(end == before_end or start == after_start for start, end in spans)
        if not beside or inside_brackets(code, match.start()):
            continue
        parsed = literal_value(match)
        if parsed is None:
            continue
        value, width, formatter = parsed
        if match.group(5) is None and value + 1 >= 1 << width:
            continue
        sites.append(written[:match.start()] + formatter(value + 1) + written[match.end():] + comment)
    return sites


def zero_nonblocking(line, context):
    code, written, comment = split_comment(line)
    if skipped_sv_line(code):
        return []
    found = nonblocking(code)
    if found is None:
        return []
    assign, end = found
    right = written[assign + 2:end]
    if ZERO.match(right.strip()) or not right.strip():
        return []
    lead = right[:len(right) - len(right.lstrip())]
    return [written[:assign + 2] + lead + "'0" + written[end:] + comment]


def swap_constant_bits(line, context):
    code, written, comment = split_comment(line)
    if skipped_sv_line(code) and not re.match(r"\s*localparam\b", code):
        return []
    sites = []
    for match in LITERAL.finditer(code):
        if inside_brackets(code, match.start()) or code[:match.start()].rstrip().endswith("#"):
            continue
        parsed = literal_value(match)
        if parsed is None:
            continue
        value, width, formatter = parsed
        for bit in range(width - 1):
            if (value >> bit & 1) != (value >> (bit + 1) & 1):
                swapped = value ^ (0b11 << bit)
                sites.append(written[:match.start()] + formatter(swapped) + written[match.end():] + comment)
    return sites


# ---------------------------------------------------------------- constraint operators
def lpf_statement(line):
    return line.split("#", 1)[0]


def move_locate(line, context):
    code = lpf_statement(line)
    match = re.search(r'(\bLOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([A-Z]+)(\d+)(")', code)
    if match is None:
        return []
    balls = context.get("balls")
    if not balls:
        raise RuntimeError("move_locate needs the package ball list")
    row, column = match.group(2), int(match.group(3))
    sites = []
    for neighbour in (column + 1, column - 1):
        if f"{row}{neighbour}" in balls:
            sites.append(line[:match.start(3)] + str(neighbour) + line[match.end(3):])
    return sites


IO_TYPES = ["LVCMOS33", "LVCMOS25", "LVCMOS18", "LVCMOS15", "LVCMOS12", "LVDS", "LVDS25E"]


def change_io_type(line, context):
    code = lpf_statement(line)
    match = re.search(r"\bIO_TYPE\s*=\s*([A-Z0-9_]+)", code)
    if match is None:
        return []
    return [line[:match.start(1)] + other + line[match.end(1):]
            for other in IO_TYPES if other != match.group(1)]


def halve_frequency(line, context):
    code = lpf_statement(line)
    match = re.search(r"\bFREQUENCY\b.*?(?<![\w.)])(\d+(?:\.(\d+))?)\s*MHz", code)
    if match is None:
        return []
    value = float(match.group(1)) / 2
    places = len(match.group(2) or "")
    text = f"{value:.{places}f}"
    while float(text) != value:
        places += 1
        text = f"{value:.{places}f}"
    return [line[:match.start(1)] + text + line[match.end(1):]]


# ---------------------------------------------------------------- flow operators
TOOLS = {"yosys", "nextpnr-ecp5", "ecppack", "python3", "$(PYTHON)", "$(MAKE)", "verilator", "iverilog"}
YOSYS_COMMANDS = {"yosys", "read_slang", "read_verilog", "hierarchy", "synth_ecp5", "tee", "stat",
                  "write_json", "write_verilog", "opt", "opt_clean", "proc", "flatten"}
FLAGS = {"-q", "-s", "-k", "-v", "-check", "-import", "-noattr", "-nowidelut", "--pack-only",
         "--out-of-context", "--no-print-directory", "--12k", "--25k", "--45k", "--85k"}
SHELL_BREAKS = {";", "|", "||", "&&", "&", ">", ">>", "2>", "2>&1", "<", "\\"}


def tokens(code):
    """(start, end) of every word, keeping quotes, $(...), [...] and {...} whole."""
    spans = []
    index = 0
    while index < len(code):
        if code[index].isspace():
            index += 1
            continue
        start = index
        nesting = []
        while index < len(code):
            char = code[index]
            if nesting:
                if char == nesting[-1]:
                    nesting.pop()
                elif char in "([{" and nesting[-1] != '"' and nesting[-1] != "'":
                    nesting.append({"(": ")", "[": "]", "{": "}"}[char])
                elif char in "\"'" and nesting[-1] not in "\"'":
                    nesting.append(char)
            elif char.isspace():
                break
            elif char in "\"'":
                nesting.append(char)
            elif char in "([{":
                nesting.append({"(": ")", "[": "]", "{": "}"}[char])
            index += 1
        spans.append((start, index))
    return spans


def make_variables(lines):
    found = {}
    for line in lines:
        match = re.match(r"^([A-Za-z_]\w*)\s*[:+?]?=\s*(.*)$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def starts_tool(words, variables):
    while words and re.match(r"^[A-Za-z_]\w*=", words[0]):
        words = words[1:]
    if not words:
        return False
    first = words[0].lstrip("@-") if words[0] not in TOOLS else words[0]
    if first in TOOLS:
        return True
    match = re.fullmatch(r"\$\((\w+)\)", first)
    if match and match.group(1) in variables:
        value = variables[match.group(1)].split()
        return bool(value) and value[0] in TOOLS
    return False


ASSIGNMENT = re.compile(r"^([A-Za-z_]\w*)\s*[:+?]?=\s*")


def command_start(lines, index, variables):
    """True when the command continued on lines[index] began with a tool."""
    previous = index - 1
    while previous >= 0:
        earlier = lines[previous]
        words = [earlier[s:e] for s, e in tokens(earlier)]
        breaks = [i for i, word in enumerate(words) if word in SHELL_BREAKS - {"\\"} or word.endswith(";")]
        starts_here = previous == 0 or not lines[previous - 1].rstrip().endswith("\\")
        if breaks or starts_here:
            segment = words[breaks[-1] + 1:] if breaks else words
            assignment = ASSIGNMENT.match(earlier)
            if assignment and not breaks and not earlier.startswith("\t"):
                segment = earlier[assignment.end():].split()
            return starts_tool(segment, variables)
        previous -= 1
    return False


def tool_segment(lines, index, variables):
    """(start, end) of the part of lines[index] that belongs to a tool command, or None."""
    line = lines[index]
    code = line if line.startswith("\t") else line.split("#", 1)[0]
    spans = tokens(code)
    words = [code[s:e] for s, e in spans]

    # variable holding options or a whole tool command
    match = ASSIGNMENT.match(code)
    if match and not line.startswith("\t"):
        value = code[match.end():].split()
        if value and (value[0] in TOOLS or value[0].startswith("-")):
            return match.end(), len(code.rstrip(" \\"))
        return None

    # recipe line, or the continuation of one
    cut = [i for i, word in enumerate(words) if word in SHELL_BREAKS or word.endswith(";")]
    first_break = cut[0] if cut else len(words)
    head = words[:first_break]
    continued = index > 0 and lines[index - 1].rstrip().endswith("\\") and head and head[0].startswith("-")
    if starts_tool(head, variables) or (continued and command_start(lines, index, variables)):
        return spans[0][0], spans[first_break - 1][1] if first_break else 0
    return None


def drop_option(line, context):
    path = context["path"]
    lines = context["lines"]
    index = context["index"]
    if path.endswith(".tcl"):
        code = line.split("#", 1)[0] if not line.lstrip().startswith("#") else ""
        words = code.split()
        if not words or words[0] not in YOSYS_COMMANDS:
            return []
        segment = (0, len(code.rstrip()))
    elif path.endswith(".mk") or path.endswith("Makefile"):
        if line.lstrip().startswith("#"):
            return []
        segment = tool_segment(lines, index, make_variables(lines))
        if segment is None:
            return []
    else:
        return []

    spans = [(s, e) for s, e in tokens(line) if segment[0] <= s and e <= segment[1]]
    sites = []
    for position, (start, end) in enumerate(spans):
        word = line[start:end]
        if not re.match(r"^--?[A-Za-z]", word):
            continue
        stop = end
        if word not in FLAGS and position + 1 < len(spans):
            value = line[spans[position + 1][0]:spans[position + 1][1]]
            if not value.startswith("-") and value not in SHELL_BREAKS and not value.endswith(";"):
                stop = spans[position + 1][1]
        following = len(line[stop:]) - len(line[stop:].lstrip(" \t"))
        if stop + following < len(line) and line[stop + following:].strip():
            sites.append(line[:start] + line[stop + following:])
        else:
            sites.append(line[:start].rstrip(" \t") + line[stop:])
    return sites


# ---------------------------------------------------------------- operator list
class Operator:
    def __init__(self, name, scope, summary, sites):
        self.name = name
        self.scope = scope
        self.summary = summary
        self.sites = sites


OPERATORS = [
    Operator("invert_condition", "rtl", "negate an if condition or a ternary condition",
             invert_condition),
    Operator("swap_and_or", "rtl", "swap && with || or & with | in an expression", swap_and_or),
    Operator("off_by_one", "rtl", "< and <=, > and >= exchanged, or a compared constant plus one",
             off_by_one),
    Operator("zero_nonblocking", "rtl", "right-hand side of a nonblocking assignment set to '0",
             zero_nonblocking),
    Operator("swap_constant_bits", "rtl", "two adjacent unequal bits of a constant exchanged",
             swap_constant_bits),
    Operator("move_locate", "flow", "LOCATE ball moved to the neighbouring ball of its row",
             move_locate),
    Operator("change_io_type", "flow", "IO_TYPE replaced by another I/O standard", change_io_type),
    Operator("halve_frequency", "flow", "FREQUENCY value halved", halve_frequency),
    Operator("drop_option", "flow", "one option and its value dropped from a tool command line",
             drop_option),
]

BY_NAME = {operator.name: operator for operator in OPERATORS}


def applicable(path, lines, index, context):
    """{operator name: [replacement lines]} for line lines[index] of file path."""
    scope = "rtl" if path.endswith(".sv") else "flow"
    local = dict(context, path=path, lines=lines, index=index)
    found = {}
    for operator in OPERATORS:
        if operator.scope != scope:
            continue
        sites = []
        for site in operator.sites(lines[index], local):
            if site != lines[index] and site not in sites:
                sites.append(site)
        if sites:
            found[operator.name] = sites
    return found
