import json

# The bench runs do not reach the netlist, so they stay out of the synthesis stages' hash.
design = json.load(open("design.json"))
design.pop("bench", None)
print(json.dumps(design, indent=2, sort_keys=True))
