import json
import sys

ports_file, stub_file = sys.argv[1], sys.argv[2]
with open(ports_file) as source:
    modules = json.load(source)["modules"]

lines = []
for name in sorted(modules):
    declarations = []
    for port, fields in modules[name]["ports"].items():
        width = len(fields["bits"])
        packed = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {fields['direction']} {packed}{port}")
    lines.append(f"module {name} (")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("endmodule")
    lines.append("")

with open(stub_file, "w") as stub:
    stub.write("// Port-only partitions for synthesis of the top.\n")
    stub.write("\n".join(lines))
