import re
import sys


def remove_ports(text, top, ports):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"no module {top} in the netlist")
    body_end = text.index("endmodule", header.end())
    names = [name.strip() for name in header[1].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"module {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body = text[header.end():body_end]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, flags=re.M)
        if count != 1:
            sys.exit(f"no single output declaration of {port} in {top}")
    return f"{text[:header.start()]}module {top}({kept});{body}{text[body_end:]}"


if __name__ == "__main__":
    sys.stdout.write(remove_ports(sys.stdin.read(), sys.argv[1], sys.argv[2:]))
