import re
import sys

module, port, source, target = sys.argv[1:5]
text = open(source).read()

header = re.search(rf"module\s+{re.escape(module)}\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"netlist_without_port: no module {module} in {source}")
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"netlist_without_port: {module} has no port {port}")
ports.remove(port)
text = text[:header.start()] + f"module {module} (" + ",\n    ".join(ports) + ");" + text[header.end():]

# The port becomes an internal net, so its drivers stay connected.
text, count = re.subn(rf"\boutput\s+(\[[^\]]+\]\s*)?{re.escape(port)}\s*;", rf"wire \1{port};", text, count=1)
if count != 1:
    sys.exit(f"netlist_without_port: no output declaration of {port}")
open(target, "w").write(text)
