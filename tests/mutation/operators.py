"""Fault operators for planted bugs"""

import re

# each operator: name, files it applies to, pattern, replacement function
OPERATORS = [
    ("compare-invert", ".sv", re.compile(r"(?<![=!<>])==(?!=)"), lambda m: "!="),
    ("compare-invert", ".sv", re.compile(r"!=(?!=)"), lambda m: "=="),
    ("relation-shift", ".sv", re.compile(r"(?<![<>=!])<(?![<=])"), lambda m: "<="),
    ("relation-shift", ".sv", re.compile(r"(?<![<>=!])>(?![>=])"), lambda m: ">="),
    ("relation-shift", ".sv", re.compile(r"<=(?=\s*\d)"), lambda m: "<"),
    ("arith-swap", ".sv", re.compile(r"(?<=\s)\+(?=\s)"), lambda m: "-"),
    ("arith-swap", ".sv", re.compile(r"(?<=\s)-(?=\s)"), lambda m: "+"),
    ("constant-off-by-one", ".sv", re.compile(r"(?<='d)(\d+)"), lambda m: str(int(m.group(1)) + 1)),
    ("logic-swap", ".sv", re.compile(r"&&"), lambda m: "||"),
    ("logic-swap", ".sv", re.compile(r"\|\|"), lambda m: "&&"),
    ("frequency-change", ".lpf", re.compile(r"(?<=FREQUENCY )(NET|PORT)(\s+\S+\s+)([\d.]+)"),
     lambda m: m.group(1) + m.group(2) + "%.3f" % (float(m.group(3)) * 0.9)),
    ("iotype-change", ".lpf", re.compile(r"IO_TYPE=LVDS\b"), lambda m: "IO_TYPE=LVCMOS25"),
    ("site-change", ".lpf", re.compile(r'(?<=SITE ")([A-Z]+)(\d+)(?=")'),
     lambda m: m.group(1) + str(int(m.group(2)) + 1)),
]


def applicable(path, line):
    """Operators that change this line, as (index, name)."""
    stripped = line.strip()
    if not stripped or stripped.startswith("//") or stripped.startswith("#"):
        return []
    result = []
    for index, (name, suffix, pattern, _) in enumerate(OPERATORS):
        if path.endswith(suffix) and pattern.search(line):
            result.append((index, name))
    return result


def apply(index, line):
    """Apply operator index to its first match in the line."""
    _, _, pattern, replace = OPERATORS[index]
    return pattern.sub(replace, line, count=1)
