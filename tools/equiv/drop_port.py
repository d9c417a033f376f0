"""Copy a structural netlist with one output port of a module turned into a plain wire.

    python3 drop_port.py MODULE PORT IN.v OUT.v
"""
import re
import sys


def main():
    module, port, source, target = sys.argv[1:5]
    text = open(source).read()

    head = re.search(r"\bmodule\s+\\?" + re.escape(module) + r"\s*\((.*?)\)\s*;", text, re.S)
    if head is None:
        sys.exit(f"drop_port: no module {module} in {source}")
    names = [name.strip() for name in head.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_port: {module} has no port {port}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:head.start(1)] + kept + text[head.end(1):]

    body_start = head.start() + len("module")
    end = text.find("endmodule", body_start)
    body = text[body_start:end]
    declaration = re.compile(r"\boutput(\s+wire)?(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;")
    body, count = declaration.subn(lambda match: "wire" + (match.group(2) or "") + " " + port + ";", body, count=1)
    if count != 1:
        sys.exit(f"drop_port: no output declaration of {port} in {module}")
    text = text[:body_start] + body + text[end:]

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
