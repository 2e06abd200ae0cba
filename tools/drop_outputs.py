"""Copy of a netlist without some output ports of its top, for eqcheck.

The ports become plain wires, so their drivers stay and nothing else changes.
Usage: drop_outputs.py IN OUT TOP PORT...
"""
import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()

start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
if not start:
    sys.exit(f"drop_outputs: no module {top} in {source}")
end = text.index("endmodule", start.end())
body = text[start.end():end]

header_end = body.index(";") + 1
header, rest = body[:header_end], body[header_end:]
for port in ports:
    name = r"\\?" + re.escape(port) + r"\s*"
    header, count = re.subn(r",\s*" + name + r"(?=[,)])", "", header)
    if count == 0:
        header, count = re.subn(r"\(\s*" + name + r",\s*", "(", header)
    if count != 1:
        sys.exit(f"drop_outputs: port {port} not found once in the header of {top}")
    rest, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"wire\1" + port + ";", rest)
    if count != 1:
        sys.exit(f"drop_outputs: no output declaration of {port} in {top}")

open(target, "w").write(text[:start.end()] + header + rest + text[end:])
