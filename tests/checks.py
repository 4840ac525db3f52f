"""CI checks, in the order they run"""

CHECKS = [
    {"name": "tools", "command": "python3 scripts/check_tools.py", "timeout": 60},
]
