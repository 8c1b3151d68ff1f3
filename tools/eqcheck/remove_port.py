#!/usr/bin/env python3
import re
import sys

top, port = sys.argv[1], sys.argv[2]
text = sys.stdin.read()

module = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
if not module:
    sys.exit(f"remove_port.py: no module {top}")
names = [name.strip() for name in module.group(1).split(",")]
if port not in names:
    sys.exit(f"remove_port.py: {port} is not a port of {top}")
names.remove(port)

# declaration
declaration = re.compile(r"^\s*output\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;\n", re.M)
body, count = declaration.subn("", module.group(2), count=1)
if count != 1:
    sys.exit(f"remove_port.py: no output declaration of {port} in {top}")

# pads and other cells on the port
# the reference loses them with the port, so the copy must lose them too
instance = re.compile(r"^[ \t]*[\w$\\][^\s;]*\s+[^\s;]+\s*\([^;]*\);\n", re.M)
on_port = re.compile(r"\.\w+\s*\(\s*" + re.escape(port) + r"\s*(\[\d+\])?\s*\)")
removed = 0
kept = []
position = 0
for match in instance.finditer(body):
    if on_port.search(match.group(0)):
        kept.append(body[position:match.start()])
        position = match.end()
        removed += 1
kept.append(body[position:])
body = "".join(kept)
if re.search(r"\b" + re.escape(port) + r"\b", body):
    sys.exit(f"remove_port.py: {port} is still used in {top} after its cells went")
print(f"remove_port.py: {port} and {removed} cells on it removed", file=sys.stderr)
sys.stdout.write(text[:module.start(1)] + ", ".join(names) + ");" + body + text[module.end(2):])
