#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py IN.v OUT.v TOP PORT [PORT ..]\n"
                 "Copies a flat netlist with the named outputs of TOP turned into internal wires.")
    source, target, top, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports.py: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_ports.py: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    for port in ports:
        declaration = re.compile(r"\boutput\s+(wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda match: "wire " + (match.group(2) or "") + port + ";", body)
        if count != 1:
            sys.exit(f"remove_ports.py: {port} is not declared once as an output of {top}")

    text = text[:header.start()] + f"module {top}({kept});" + body + text[body_end:]
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
