#!/usr/bin/env python3
import os
import shlex
import subprocess

# The simulator command comes from the environment as a template, so that no tool or option is named
# here, for example SIM='simulator -f {files} --top {top}'.


def simulate(files, top, work, timeout, variable="SIM"):
    """Runs one simulation; returns (exit status or None on time-out, log text)."""
    template = os.environ.get(variable, "").strip()
    if "{files}" not in template or "{top}" not in template:
        raise RuntimeError(f"{variable} must be a command with {{files}} and {{top}}")
    os.makedirs(work, exist_ok=True)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    command = template.format(files=shlex.quote(file_list), top=shlex.quote(top), work=shlex.quote(work))
    log_path = os.path.join(work, "sim.log")
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    return status, open(log_path, errors="replace").read()
