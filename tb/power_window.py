#!/usr/bin/env python3
"""The run and the steady window of sign-off's power figure, from the [power] table of its configuration.

Usage: power_window.py CONFIG plusargs
       power_window.py CONFIG window LOG

plusargs prints the plusargs of the workload run, with the first clock's period as sign-off adds it. window prints
the start and end of the window in ps, from a log of that run that ends in BENCH PASS.
"""
import json
import pathlib
import re
import sys
import tomllib


def plusargs(config, design):
    workload = config["power"].get("workload", "test=workload")
    words = workload.split() if "+" in workload else ["+" + word for word in workload.split(",")]
    period = design["clocks"][0]["period_ns"]
    return " ".join(words + [f"+period_ns={period}"])


def window(config, log):
    text = pathlib.Path(log).read_text()
    lines = [line for line in text.splitlines() if line.strip()]
    if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in text:
        raise SystemExit(f"power_window: {log} does not end in BENCH PASS")
    figures = dict(re.findall(r"^FIGURE (\S+) (-?\d+)$", text, re.M))
    times = []
    for key in ("from_ns", "to_ns"):
        value = config["power"].get(key)
        if value is None:
            raise SystemExit(f"power_window: [power] has no {key}")
        if isinstance(value, str):
            if value not in figures:
                raise SystemExit(f"power_window: {log} prints no FIGURE {value}")
            value = figures[value]
        times.append(round(float(value) * 1000))
    if times[1] <= times[0]:
        raise SystemExit(f"power_window: empty window {times[0]} to {times[1]} ps")
    return f"{times[0]} {times[1]}"


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    config = tomllib.loads(pathlib.Path(sys.argv[1]).read_text())
    if sys.argv[2] == "plusargs":
        design = json.loads(pathlib.Path(config.get("design", "design.json")).read_text())
        print(plusargs(config, design))
    elif sys.argv[2] == "window" and len(sys.argv) == 4:
        print(window(config, sys.argv[3]))
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main()
