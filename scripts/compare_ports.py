#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

MODULES = ["adak_pme", "pme_hub", "pme_slice"]


class ParseError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    raise ParseError("unbalanced parentheses")


def evaluate(expression, parameters):
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    unknown = names - set(parameters)
    if unknown or re.search(r"[^\w\s+\-*/()]", expression):
        raise ParseError("cannot evaluate [%s]" % expression)
    return int(eval(expression.replace("/", "//"), {"__builtins__": {}}, dict(parameters)))


def ports(text, module):
    text = strip_comments(text)
    found = re.search(r"\bmodule\s+%s\b" % module, text)
    if not found:
        raise ParseError("no module %s" % module)
    position = found.end()
    parameters = {}
    header = re.match(r"\s*#\s*\(", text[position:])
    if header:
        body, position = balanced(text, position + header.end() - 1)
        for name, value in re.findall(r"parameter\s+(?:int\s+)?(\w+)\s*=\s*([^,]+)", body):
            parameters[name] = evaluate(value.strip(), parameters)
    opening = re.match(r"\s*\(", text[position:])
    if not opening:
        raise ParseError("%s has no ANSI port list" % module)
    body, _ = balanced(text, position + opening.end() - 1)

    result = []
    direction = None
    width = None
    for item in body.split(","):
        item = " ".join(item.split())
        if not item:
            raise ParseError("empty port entry in %s" % module)
        declaration = re.fullmatch(
            r"(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg)\s+)?(?:signed\s+)?((?:\[[^\]]+\]\s*)*)(\w+)", item)
        if not declaration:
            raise ParseError("unparsed port entry in %s: %s" % (module, item))
        new_direction, ranges, name = declaration.groups()
        if new_direction:
            direction = new_direction
            width = 1
            for high, low in re.findall(r"\[([^:\]]+):([^\]]+)\]", ranges):
                width *= abs(evaluate(high, parameters) - evaluate(low, parameters)) + 1
        elif ranges or direction is None:
            raise ParseError("port %s of %s has no direction" % (name, module))
        result.append((name, direction, width))
    return result


def read_base(base, path):
    shown = subprocess.run(["git", "show", "%s:%s" % (base, path)], capture_output=True, text=True)
    if shown.returncode != 0:
        raise ParseError("git show %s:%s failed: %s" % (base, path, shown.stderr.strip()))
    return shown.stdout


def main():
    parser = argparse.ArgumentParser(description="Compare the port lists of the levels between a base "
                                     "revision and a working tree.")
    parser.add_argument("--base", default="main", help="git revision of the base RTL")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL to compare")
    parser.add_argument("modules", nargs="*", default=MODULES)
    arguments = parser.parse_args()

    failed = False
    for module in arguments.modules:
        try:
            old = ports(read_base(arguments.base, "rtl/%s.sv" % module), module)
            new = ports(open("%s/%s.sv" % (arguments.rtl, module)).read(), module)
        except (ParseError, OSError) as error:
            print("FAIL %s: %s" % (module, error))
            failed = True
            continue
        if old == new:
            print("PASS %s: %d ports, names, directions, widths and order equal" % (module, len(new)))
            continue
        failed = True
        old_map = {name: (direction, width) for name, direction, width in old}
        new_map = {name: (direction, width) for name, direction, width in new}
        for name in sorted(set(old_map) | set(new_map)):
            before = old_map.get(name)
            after = new_map.get(name)
            if before != after:
                print("FAIL %s: port %s was %s, is %s" % (module, name, before, after))
        if [port[0] for port in old] != [port[0] for port in new] and old_map == new_map:
            print("FAIL %s: port order differs" % module)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
