"""CI checks, in the order they run"""

CHECKS = [
    {"name": "tools", "command": "python3 scripts/check_tools.py", "timeout": 60},
    {"name": "constraints", "command": "python3 scripts/check_constraints.py", "timeout": 120},
    {"name": "tables", "command": "python3 model/design_tables.py --check", "timeout": 300},
    {"name": "model-selftest-dsp", "command": "python3 -m model.selftest_dsp", "timeout": 600},
    {"name": "model-selftest-sys", "command": "python3 -m model.selftest_sys", "timeout": 600},
    {"name": "model-unit-tests", "command": "python3 -m pytest -q -p no:cacheprovider tests/model",
     "timeout": 600},
    {"name": "unit-ifft", "command": "python3 tb/unit/ifft/run.py", "timeout": 600},
    {"name": "unit-polyphase", "command": "python3 tb/unit/polyphase/run.py", "timeout": 600},
    {"name": "unit-pc", "command": "python3 tb/unit/pc/run.py", "timeout": 900},
    {"name": "io", "command": "python3 tb/io/run.py", "timeout": 600},
    {"name": "pc-developer", "command": "bash tb/pc/run.sh", "timeout": 900},
    {"name": "output-developer", "command": "python3 tb/out/run.py", "timeout": 900},
    {"name": "planted-bugs", "command": "python3 tests/mutation/run.py", "timeout": 1800},
]
