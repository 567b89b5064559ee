#!/usr/bin/env python3
import os
import shlex
import signal
import subprocess

# The simulator command comes from the environment as a template, so that no tool or option is named
# here, for example SIM='simulator -f {files} --top {top}'.


def simulate(files, top, work, timeout, variable="SIM", plusargs=()):
    """Runs one simulation, with any plusargs after the command; returns (exit status or None on
    time-out, log text)."""
    template = os.environ.get(variable, "").strip()
    if "{files}" not in template or "{top}" not in template:
        raise RuntimeError(f"{variable} must be a command with {{files}} and {{top}}")
    os.makedirs(work, exist_ok=True)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    command = template.format(files=shlex.quote(file_list), top=shlex.quote(top), work=shlex.quote(work))
    command = " ".join([command] + [shlex.quote(word) for word in plusargs])
    log_path = os.path.join(work, "sim.log")
    # The command runs in a group of its own, so that a time-out or an interrupt ends the simulator
    # too and not only its shell.
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            status = None
        finally:
            if process.poll() is None:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
    return status, open(log_path, errors="replace").read()
