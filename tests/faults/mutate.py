"""Fault operators, candidate lines and the fault table, shared by draw.py and run.py."""

from __future__ import annotations

import ast
import csv
import io
import re
import subprocess
import tempfile
import tokenize
from dataclasses import dataclass
from pathlib import Path

OPERATORS = (
    "flip-comparison",
    "swap-and-or",
    "negate-condition",
    "off-by-one",
    "swap-name",
    "delete-line",
    "scale-constant",
)

# Each comparison is replaced by its negation
COMPARISON = {"<": ">=", ">=": "<", ">": "<=", "<=": ">", "==": "!=", "!=": "==",
              "eq": "ne", "ne": "eq"}

# Names of cells, pins, edges and ports, each with its partner of the same kind
NAMES = {
    "DHLx1": "DLLx1", "DLLx1": "DHLx1",
    "SDFHx1": "SDFLx1", "SDFLx1": "SDFHx1",
    "DFFHQNx1": "DFFLQNx1", "DFFLQNx1": "DFFHQNx1",
    "SE": "SI", "SI": "SE",
    "rise": "fall", "fall": "rise",
    "scan_en": "test_mode", "test_mode": "scan_en",
    "clk_adc": "clk_fft", "clk_fft": "clk_host", "clk_host": "clk_adc",
    "clk_io": "clk_core", "clk_core": "clk_io",
}

STATUSES = ("drawn", "caught", "equivalent", "not built", "line gone")
RETIRED = ("not built", "line gone")
COLUMNS = ("id", "group", "file", "line", "operator", "original", "mutated", "check", "status")


@dataclass(frozen=True)
class Site:
    line: int
    operator: str
    mutated: str


@dataclass
class Row:
    id: str
    group: str
    file: str
    line: int
    operator: str
    original: str
    mutated: str
    check: str
    status: str

    @property
    def state(self) -> str:
        return self.status.split(":", 1)[0].strip()

    @property
    def live(self) -> bool:
        return self.state in ("drawn", "caught")


# Fault table

def read_table(path: Path) -> list[Row]:
    if not path.exists():
        return []
    rows = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t", quotechar='"')
        header = next(reader, None)
        if header is None:
            return []
        if tuple(header) != COLUMNS:
            raise SystemExit(f"{path}: header {header} is not {list(COLUMNS)}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                raise SystemExit(f"{path} line {number}: {len(fields)} fields, expected {len(COLUMNS)}")
            record = dict(zip(COLUMNS, fields))
            record["line"] = int(record["line"])
            row = Row(**record)
            if row.state not in STATUSES:
                raise SystemExit(f"{path} line {number}: unknown status {row.status!r}")
            if row.state == "equivalent" and not "".join(row.status.split(":", 1)[1:]).strip():
                raise SystemExit(f"{path} line {number}: an equivalent fault needs a reason "
                                 f"('equivalent: REASON')")
            if row.operator not in OPERATORS:
                raise SystemExit(f"{path} line {number}: unknown operator {row.operator!r}")
            rows.append(row)
    return rows


def write_table(path: Path, rows: list[Row]) -> None:
    buffer = io.StringIO()
    writer = csv.writer(buffer, delimiter="\t", quotechar='"', lineterminator="\n",
                        quoting=csv.QUOTE_MINIMAL)
    writer.writerow(COLUMNS)
    for row in rows:
        writer.writerow([getattr(row, column) for column in COLUMNS])
    path.write_text(buffer.getvalue())


# Candidate sites

def language(path: str) -> str:
    if path.endswith(".py"):
        return "python"
    if path.endswith((".tcl", ".sdc")):
        return "tcl"
    raise ValueError(f"no fault operators for {path}")


def sites(path: str, text: str) -> list[Site]:
    if language(path) == "python":
        return python_sites(text)
    return tcl_sites(text)


def builds(path: str, text: str) -> bool:
    if language(path) == "python":
        try:
            compile(text, path, "exec")
        except (SyntaxError, ValueError):
            return False
        return True
    return tcl_complete(text)


def replace_line(text: str, line: int, new: str) -> str:
    lines = text.split("\n")
    lines[line - 1] = new
    return "\n".join(lines)


def _scale(literal: str) -> str | None:
    value = float(literal)
    if value == 0 or abs(value) == 1:
        return None
    return "1.0" if 0.5 <= abs(value) <= 2 else "0.0"


def _name_sites(line_number: int, line: str, code: str) -> list[Site]:
    found = []
    for name, partner in NAMES.items():
        for match in re.finditer(rf"(?<![\w$:/.\-]){re.escape(name)}(?=$|_ASAP7|[^\w])", code):
            start, end = match.span()
            found.append(Site(line_number, "swap-name", line[:start] + partner + line[end:]))
    return found


# Python

def _docstring_lines(tree: ast.AST) -> set[int]:
    lines = set()
    for node in ast.walk(tree):
        if isinstance(node, (ast.Module, ast.ClassDef, ast.FunctionDef, ast.AsyncFunctionDef)):
            body = node.body
            if body and isinstance(body[0], ast.Expr) and isinstance(body[0].value, ast.Constant) \
                    and isinstance(body[0].value.value, str):
                lines.update(range(body[0].lineno, body[0].end_lineno + 1))
    return lines


def _char_col(line: str, byte_col: int) -> int:
    return len(line.encode("utf-8")[:byte_col].decode("utf-8"))


def python_sites(text: str) -> list[Site]:
    tree = ast.parse(text)
    lines = text.split("\n")
    skip = _docstring_lines(tree)
    for number, line in enumerate(lines, start=1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            skip.add(number)
    found: list[Site] = []

    # operators by token, leaving out f-strings, which only build text
    depth = 0
    tokens = tokenize.generate_tokens(io.StringIO(text).readline)
    for token in tokens:
        kind_name = tokenize.tok_name.get(token.type, "")
        if kind_name == "FSTRING_START":
            depth += 1
            continue
        if kind_name == "FSTRING_END":
            depth -= 1
            continue
        if depth or token.start[0] != token.end[0] or token.start[0] in skip:
            continue
        number = token.start[0]
        line = lines[number - 1]
        start, end = token.start[1], token.end[1]
        if token.type == tokenize.OP and token.string in COMPARISON:
            found.append(Site(number, "flip-comparison",
                              line[:start] + COMPARISON[token.string] + line[end:]))
        elif token.type == tokenize.NAME and token.string in ("and", "or"):
            other = "or" if token.string == "and" else "and"
            found.append(Site(number, "swap-and-or", line[:start] + other + line[end:]))
        elif token.type == tokenize.NUMBER:
            literal = token.string
            if re.fullmatch(r"\d+", literal):
                value = int(literal)
                for changed in (value + 1, value - 1):
                    found.append(Site(number, "off-by-one", line[:start] + str(changed) + line[end:]))
            elif re.fullmatch(r"(\d+\.\d*|\.\d+|\d+(\.\d*)?[eE][-+]?\d+)", literal):
                scaled = _scale(literal)
                if scaled is not None:
                    found.append(Site(number, "scale-constant", line[:start] + scaled + line[end:]))
        elif token.type == tokenize.STRING and re.match(r"^[rRbBuU]?['\"]", token.string):
            try:
                value = ast.literal_eval(token.string)
            except (ValueError, SyntaxError):
                continue
            if not isinstance(value, str):
                continue
            prefix = re.match(r"^[rRbBuU]?", token.string).end()
            quote = 3 if token.string[prefix:prefix + 3] in ('"""', "'''") else 1
            body = token.string[prefix + quote:len(token.string) - quote]
            if body != value:
                continue
            for name, partner in NAMES.items():
                if value == name or value.startswith(name + "_ASAP7"):
                    literal = (token.string[:prefix + quote] + partner + value[len(name):]
                               + token.string[len(token.string) - quote:])
                    found.append(Site(number, "swap-name", line[:start] + literal + line[end:]))

    # conditions and whole statements
    for node in ast.walk(tree):
        if isinstance(node, (ast.If, ast.While)):
            test = node.test
            if test.lineno != test.end_lineno or test.lineno in skip:
                continue
            line = lines[test.lineno - 1]
            if not re.match(r"\s*(if|elif|while)\b", line):
                continue
            start = _char_col(line, test.col_offset)
            end = _char_col(line, test.end_col_offset)
            if isinstance(test, ast.UnaryOp) and isinstance(test.op, ast.Not):
                operand = test.operand
                inner = line[_char_col(line, operand.col_offset):_char_col(line, operand.end_col_offset)]
                if isinstance(operand, (ast.BoolOp, ast.Compare)):
                    inner = f"({inner})"
                found.append(Site(test.lineno, "negate-condition", line[:start] + inner + line[end:]))
            else:
                condition = line[start:end]
                found.append(Site(test.lineno, "negate-condition",
                                  line[:start] + f"not ({condition})" + line[end:]))
    statements = {}
    for node in ast.walk(tree):
        if isinstance(node, ast.stmt):
            statements.setdefault(node.lineno, []).append(node)
    simple = (ast.Assign, ast.AugAssign, ast.AnnAssign, ast.Expr, ast.Return, ast.Raise,
              ast.Delete, ast.Assert, ast.Import, ast.ImportFrom, ast.Continue, ast.Break,
              ast.Global, ast.Nonlocal)
    for number, nodes in statements.items():
        if len(nodes) != 1 or number in skip:
            continue
        node = nodes[0]
        if not isinstance(node, simple) or node.end_lineno != number:
            continue
        if isinstance(node, ast.ImportFrom) and node.module == "__future__":
            continue
        line = lines[number - 1]
        indent = line[:len(line) - len(line.lstrip())]
        found.append(Site(number, "delete-line", indent + "pass"))
    return found


# Tcl and SDC

SCRIPT_WORDS = {"proc", "if", "elseif", "else", "foreach", "for", "while", "namespace",
                "catch", "try", "on", "trap", "finally", "dict", "time", "uplevel", "eval",
                "}"}


def _code_mask(line: str) -> str:
    """The line with comments and message strings blanked, keeping every column."""
    stripped = line.lstrip()
    if stripped.startswith("#"):
        return " " * len(line)
    out = list(line)
    index = 0
    while index < len(line):
        char = line[index]
        if char == "\\":
            index += 2
            continue
        if char == ";" and line[index + 1:].lstrip().startswith("#"):
            for k in range(index, len(line)):
                out[k] = " "
            break
        if char == '"':
            close = index + 1
            while close < len(line) and line[close] != '"':
                close += 2 if line[close] == "\\" else 1
            # a quoted string with spaces is a message, whatever it substitutes
            if re.search(r"\s", line[index + 1:close]):
                for k in range(index + 1, min(close, len(line))):
                    out[k] = "\x00"
            index = close + 1
            continue
        index += 1
    return "".join(out)


def _balanced(text: str) -> bool:
    depth = 0
    index = 0
    quoted = False
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == '"' and depth == 0:
            quoted = not quoted
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                return False
        index += 1
    return depth == 0 and not quoted


def _matching_brace(text: str, open_at: int) -> int:
    depth = 0
    index = open_at
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    return -1


def _single_term(text: str) -> bool:
    if re.fullmatch(r"\$[\w:]+(\([\w$,]*\))?", text):
        return True
    if text[:1] in "[(":
        pairs = {"[": "]", "(": ")"}
        depth = 0
        for index, char in enumerate(text):
            if char == text[0]:
                depth += 1
            elif char == pairs[text[0]]:
                depth -= 1
                if depth == 0:
                    return index == len(text) - 1
    return False


def tcl_sites(text: str) -> list[Site]:
    lines = text.split("\n")
    found: list[Site] = []
    contexts = ["script"]
    continued = False
    for number, line in enumerate(lines, start=1):
        code = _code_mask(line)
        context = contexts[-1]
        stripped = code.strip()
        follows_continuation = continued
        continued = line.rstrip().endswith("\\") and not line.lstrip().startswith("#")

        # track which braces hold scripts, so that data lines are never deleted
        first_word = stripped.split()[0] if stripped else ""
        index = 0
        while index < len(code):
            char = code[index]
            if char == "\\":
                index += 2
                continue
            if char == "{":
                at_end = code[index + 1:].strip() == ""
                if at_end and (first_word in SCRIPT_WORDS or contexts[-1] == "switch"):
                    contexts.append("script")
                elif at_end and first_word == "switch":
                    contexts.append("switch")
                else:
                    contexts.append("data")
            elif char == "}":
                if len(contexts) > 1:
                    contexts.pop()
            index += 1

        if not stripped:
            continue
        exec_line = re.search(r"(^|\[)\s*exec\b", code) is not None

        if not exec_line:
            for match in re.finditer(r"(?<=\s)(<=|>=|==|!=|<|>|eq|ne)(?=\s)", code):
                start, end = match.span()
                found.append(Site(number, "flip-comparison",
                                  line[:start] + COMPARISON[match.group(1)] + line[end:]))
            for match in re.finditer(r"(?<=\s)(&&|\|\|)(?=\s)", code):
                start, end = match.span()
                other = "||" if match.group(1) == "&&" else "&&"
                found.append(Site(number, "swap-and-or", line[:start] + other + line[end:]))

        header = re.match(r"(\s*(?:\}\s*)?(?:if|elseif|while)\s*)\{", code)
        if header:
            open_at = header.end() - 1
            close_at = _matching_brace(code, open_at)
            if close_at > open_at + 1:
                condition = line[open_at + 1:close_at]
                bare = condition.strip()
                if bare.startswith("!") and _single_term(bare[1:].strip()):
                    changed = bare[1:].strip()
                else:
                    changed = f"!({bare})"
                found.append(Site(number, "negate-condition",
                                  line[:open_at + 1] + changed + line[close_at:]))

        for match in re.finditer(r"(?<![\w.$:\-\x00])(\d+)(?![\w.\x00])", code):
            start, end = match.span()
            value = int(match.group(1))
            for changed in (value + 1, value - 1):
                found.append(Site(number, "off-by-one", line[:start] + str(changed) + line[end:]))
        for match in re.finditer(r"(?<![\w.$\-\x00])(\d+\.\d+)(?![\w.\x00])", code):
            scaled = _scale(match.group(1))
            if scaled is not None:
                start, end = match.span()
                found.append(Site(number, "scale-constant", line[:start] + scaled + line[end:]))

        found.extend(_name_sites(number, line, code))

        if (context == "script" and not follows_continuation and not continued
                and not stripped.startswith("}") and not stripped.endswith("{")
                and _balanced(line) and not re.match(r"(proc|namespace)\b", stripped)):
            found.append(Site(number, "delete-line", ""))
    return found


def tcl_complete(text: str) -> bool:
    """Whether tclsh reads the whole file as complete commands."""
    with tempfile.TemporaryDirectory() as folder:
        checker = Path(folder) / "complete.tcl"
        subject = Path(folder) / "subject.tcl"
        checker.write_text("set channel [open [lindex $argv 0]]\n"
                           "fconfigure $channel -encoding utf-8\n"
                           "puts [info complete [read $channel]]\n")
        subject.write_text(text)
        result = subprocess.run(["tclsh", str(checker), str(subject)],
                                capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"tclsh failed: {result.stderr.strip()}")
    return result.stdout.strip() == "1"
