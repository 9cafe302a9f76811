import re
import sys

# Usage: views_bound_arcs.py MODEL IDEAL_MODEL BOUNDS OUTPUT
# Takes the setup arcs of the inputs and clocks that BOUNDS lists from the
# model written with ideal clocks, and everything else from the model written
# with propagated clocks.
model_file, ideal_file, bounds_file, output_file = sys.argv[1:5]


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def group_end(text, start):
    """Index just past the brace that closes the group whose '{' is at or after start."""
    depth = 0
    index = text.index("{", start)
    while True:
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{", text):
        end = group_end(text, match.start())
        body = text[match.end():end - 1]
        found[match.group(1)] = " ".join(body.split())
    return found


def setup_arcs(text, pin):
    """The setup timing groups of one pin, as (start, end, related pin, key) with key for pairing."""
    match = re.search(r'\bpin\("%s"\)\s*\{' % re.escape(pin), text)
    if not match:
        return []
    end = group_end(text, match.start())
    arcs = []
    position = match.end()
    while True:
        timing = re.compile(r"\btiming\(\)\s*\{").search(text, position, end)
        if not timing:
            return arcs
        stop = group_end(text, timing.start())
        body = text[timing.start():stop]
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        if related and kind and kind.group(1).startswith("setup"):
            key = (related.group(1), kind.group(1), "sdf_cond" in body)
            arcs.append((timing.start(), stop, key))
        position = stop


with open(model_file) as handle:
    model = handle.read()
with open(ideal_file) as handle:
    ideal = handle.read()
with open(bounds_file) as handle:
    bounds = [line.split("\t") for line in handle.read().split("\n") if line.strip()]

# TEMPLATES
# The two files number their table templates apart, so an ideal arc's
# template is found in the model by its definition, or added to it.
by_definition = {definition: name for name, definition in templates(model).items()}
ideal_templates = templates(ideal)
renames = {}
added = []


def template_name(name):
    if name not in renames:
        definition = ideal_templates[name]
        if definition in by_definition:
            renames[name] = by_definition[definition]
        else:
            renames[name] = f"template_bound_{len(added) + 1}"
            added.append(f"  lu_table_template({renames[name]}) {{\n    " +
                         definition.replace("; ", ";\n    ").rstrip() + "\n  }\n")
    return renames[name]


# ARCS
replacements = []
replaced = 0
for pin, clock in bounds:
    clock_arcs = [arc for arc in setup_arcs(model, pin) if arc[2][0] == clock]
    ideal_arcs = [arc for arc in setup_arcs(ideal, pin) if arc[2][0] == clock]
    if not clock_arcs:
        fail(f"{model_file} has no setup arc of {pin} against {clock}")
    if sorted(arc[2] for arc in clock_arcs) != sorted(arc[2] for arc in ideal_arcs):
        fail(f"the setup arcs of {pin} against {clock} differ in kind between the two models")
    for start, stop, key in clock_arcs:
        ideal_start, ideal_stop, _ = next(arc for arc in ideal_arcs if arc[2] == key)
        body = re.sub(r"\((template_\w+)\)", lambda match: f"({template_name(match.group(1))})",
                      ideal[ideal_start:ideal_stop])
        replacements.append((start, stop, body))
        replaced += 1

for start, stop, body in sorted(replacements, reverse=True):
    model = model[:start] + body + model[stop:]
if added:
    last = list(re.finditer(r"lu_table_template\(\w+\)\s*\{", model))[-1]
    insert = group_end(model, last.start()) + 1
    model = model[:insert] + "".join(added) + model[insert:]

with open(output_file, "w") as handle:
    handle.write(model)
print(f"{replaced} setup arcs of {len(bounds)} bounded inputs and clocks taken from the ideal-clock model")
