"""Shared parts of the project's own checks"""

import os
import re
import shlex
import signal
import subprocess
import sys
import time
import traceback
from pathlib import Path


class CheckError(Exception):
    pass


def say(check, message):
    print(f"{check}: {message}", flush=True)


def need_files(paths):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    if missing:
        raise CheckError("missing input: " + " ".join(missing))


def finish(check, body):
    """Run body() and end with one PASS or FAIL line and the exit code."""
    try:
        failures = body()
    except CheckError as error:
        say(check, f"FAIL ({error})")
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        say(check, "FAIL (the check crashed)")
        sys.exit(2)
    if failures:
        for failure in failures:
            say(check, f"failed: {failure}")
        say(check, f"FAIL ({len(failures)} failed)")
        sys.exit(1)
    say(check, "PASS")
    sys.exit(0)


def run_tool(check, template, fields, log, timeout, echo=None, exit_codes=(0,)):
    """Fill a command template from the make include and run it, the log to a file.

    Log lines that start with echo are repeated as progress. Returns the log and the exit code."""
    command = template
    for key, value in fields.items():
        command = command.replace("{" + key + "}", value)
    if re.search(r"\{[a-z]+\}", command):
        raise CheckError(f"command template has an unfilled field: {command}")
    words = shlex.split(command)
    if not words:
        raise CheckError("empty command template")
    say(check, f"running {Path(words[0]).name}, log in {log}")
    started = time.monotonic()
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(words, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise CheckError(f"cannot start {words[0]}: {error}")
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"timed out after {timeout} s, see {log}")
    seconds = time.monotonic() - started
    text = Path(log).read_text(errors="replace")
    if echo:
        for line in text.splitlines():
            if line.startswith(echo):
                say(check, line[len(echo):].strip())
    if returncode not in exit_codes:
        if not echo:
            print("\n".join(text.splitlines()[-15:]))
        raise CheckError(f"{Path(words[0]).name} exited with {returncode} after {seconds:.0f} s, see {log}")
    say(check, f"{Path(words[0]).name} finished in {seconds:.1f} s with exit code {returncode}")
    return text, returncode


def read_lef(paths):
    """Masters of LEF files: class, size in um and signal pin directions."""
    masters = {}
    supplies = set()
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "END" and words[1:] == [name]:
                name = None
                pin = None
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                supplies.add((name, pin))
    for name, pin in supplies:
        masters[name]["pins"].pop(pin, None)
    for name, master in masters.items():
        if master["size"] is None:
            raise CheckError(f"LEF macro {name} has no SIZE")
    return masters


def read_sites(paths):
    """Site sizes in um from LEF files."""
    sites = {}
    for path in paths:
        site = None
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro:
                if words[0] == "END" and words[1:] == [macro]:
                    macro = None
            elif words[0] == "SITE" and site is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words[0] == "END" and words[1:] == [site]:
                site = None
    return sites
