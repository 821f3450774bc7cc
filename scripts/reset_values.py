"""Reset value of each scan flop, from the RTL simulated through the scan capture."""

import json
import os
import pathlib
import re
import shlex
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = "scan_reset_bench"

# A register bit counts as reset when every one of these starts ends the capture at the same
# known value. Random starts catch a bit that keeps its old value only while some other
# register holds a particular value. The unknown start cannot, because a clock gate whose
# enable is unknown still gives an edge. A bit wrongly counted as reset can only fail the
# check, never pass it.
RANDOM_STARTS = 32
STARTS = [("unknown", "SIM_START_UNKNOWN", 0), ("zero", "SIM_START_ZERO", 0),
          ("one", "SIM_START_ONE", 0)] + \
    [(f"random {seed}", "SIM_START_RANDOM", seed) for seed in range(1, RANDOM_STARTS + 1)]


def register_name(instance):
    """RTL register bit behind a flop: escapes and the synthesis suffix after '$' removed."""
    return re.sub(r"\$.*$", "", instance.replace("\\", ""))


def read_vcd(path, scope):
    """{signal below scope: (left index, right index or None, width, value)}, last values only."""
    scopes, signals, codes, values = [], {}, {}, {}
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                width, code, name = int(words[2]), words[3], words[4]
                bounds = re.fullmatch(r"\[(-?\d+):(-?\d+)\]", words[5]) if len(words) > 6 else None
                if scopes[:len(scope)] != scope:
                    continue
                path_name = ".".join(scopes[len(scope):] + [name])
                left, right = (int(bounds[1]), int(bounds[2])) if bounds else (None, None)
                signals[path_name] = (left, right, width, code)
            elif words[0][0] == "b" and len(words) == 2:
                codes[words[1]] = words[0][1:].lower()
            elif words[0][0] in "01xzXZ" and len(words) == 1:
                codes[words[0][1:]] = words[0][0].lower()
    for path_name, (left, right, width, code) in signals.items():
        text = codes.get(code, "x" * width)
        fill = text[0] if text[0] in "xz" else "0"
        values[path_name] = (left, right, width, text.rjust(width, fill))
    return values


def register_bit(values, name):
    """Value of one register bit, '0', '1', 'x', or None where the RTL has no such bit."""
    if name in values and values[name][2] == 1:
        return values[name][3]
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if not match or match[1] not in values:
        return None
    left, right, width, text = values[match[1]]
    index = int(match[2])
    if left is None or not min(left, right) <= index <= max(left, right):
        return None
    return text[abs(left - index)]


def reset_values(work, instances, pregs, timeout):
    """({instance: '0', '1' or None for a flop that the capture does not reset}, fault)."""
    work.mkdir(parents=True, exist_ok=True)
    # An ECO names the design file of its patched copy.
    design = json.loads((ROOT / os.environ.get("DESIGN_FILE", "design.json")).read_text())
    settings = work / "settings.svh"
    settings.write_text(f"`define SCAN_RESET_PREGS {pregs}\n")
    files = [ROOT / path for path in design["files"]] + sorted((ROOT / "tb/models").glob("*.sv"))
    files += [settings, ROOT / f"scripts/{BENCH}.sv"]
    (work / "files.f").write_text("".join(f"{path}\n" for path in files))

    names = {instance: register_name(instance) for instance in instances}
    found = {instance: set() for instance in instances}
    for label, variable, seed in STARTS:
        template = os.environ.get(variable, "")
        if not template:
            return {}, f"{variable} is not set"
        tag = label.replace(" ", "_")
        state = work / f"state_{tag}.vcd"
        state.unlink(missing_ok=True)
        command = template.format(top=BENCH, files=shlex.quote(str(work / "files.f")),
                                  options=f"+state={state}", seed=seed, design=design["top"])
        log = work / f"rtl_{tag}.log"
        with open(log, "w") as output:
            try:
                result = subprocess.run(command, shell=True, stdout=output, stderr=subprocess.STDOUT,
                                        timeout=timeout, cwd=work)
            except subprocess.TimeoutExpired:
                return {}, f"RTL run from the {label} start timed out"
        if result.returncode or not state.is_file():
            return {}, f"RTL run from the {label} start failed, see {log}"
        values = read_vcd(state, [BENCH, "dut"])
        for instance, name in names.items():
            found[instance].add(register_bit(values, name))

    missing = [instance for instance, seen in found.items() if None in seen]
    if missing:
        return {}, f"{len(missing)} flops have no register bit in the RTL, such as {', '.join(missing[:3])}"
    return {instance: next(iter(seen)) if len(seen) == 1 and seen <= {"0", "1"} else None
            for instance, seen in found.items()}, ""
