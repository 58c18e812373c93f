#!/usr/bin/env python3
"""Gating comparison sources"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.environ.get("GATECMP_BUILD", "/var/cache/avignon_build/gatecmp")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")

RELEASE = "1cae620"
RELEASE_PATCH = "eco/rtl.patch"
# the gated RTL of releases 2.0 to 2.2, whose function is that of 1.1
GATED_RELEASE = "b2c5e0e"
TOP = "avignon_aec"
GATED_TOP = "avignon_aec_gated"
PREFIX = "ref_"

# Units whose registers are compared, by module name
UNITS = ("motion_predictor", "collocated_input", "command_queue")

# Stage registers of the scaling units that may hold while their stage is not valid.
# A register named STAGE_* is compared only while the stage's valid flag is set.
STAGE_VALID = {"mv_scaler": {"operand": "operand_valid", "product": "product_valid"}}

CELL_MODELS = ["sg13g2_stdcell/verilog/sg13g2_udp.v", "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
SRAM_CORES = ["sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
ELABORATE = ["verilator", "--json-only", "-O0", "-fno-dfg", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-DFUNCTIONAL", "--timescale", "1ns/1ps"]


class Failure(Exception):
    pass


def say(text):
    print("generate: " + text, flush=True)


def git_show(revision, path):
    result = subprocess.run(["git", "-C", ROOT, "show", "%s:%s" % (revision, path)],
                            stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        raise Failure("git show %s:%s failed: %s" % (revision, path, result.stderr.strip()))
    return result.stdout


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def kit_models(design):
    models = [os.path.join(KIT, path) for path in CELL_MODELS]
    models += [os.path.join(KIT, "sg13g2_sram", "verilog", name + ".v") for name in design["macros"]]
    models += [os.path.join(KIT, path) for path in SRAM_CORES]
    missing = [path for path in models if not os.path.exists(path)]
    if missing:
        raise Failure("kit models missing: " + ", ".join(missing))
    return models


# Sources of both copies

def release_sources(folder):
    """Write release 1.1, the release commit with its RTL patch, into folder."""
    design = json.loads(git_show(RELEASE, "design.json"))
    for path in design["files"]:
        write(os.path.join(folder, path), git_show(RELEASE, path))
    patch = git_show(RELEASE, RELEASE_PATCH)
    result = subprocess.run(["patch", "-p1", "-s", "-d", folder], input=patch, text=True,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise Failure("the release patch does not apply: " + result.stdout.strip())
    return design, {path: open(os.path.join(folder, path)).read() for path in design["files"]}


def current_sources():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    return design, {path: open(os.path.join(ROOT, path)).read() for path in design["files"]}


def gated_release_sources():
    design = json.loads(git_show(GATED_RELEASE, "design.json"))
    return design, {path: git_show(GATED_RELEASE, path) for path in design["files"]}


def declared(texts, keyword):
    names = {}
    for path, text in texts.items():
        for match in re.finditer(r"^\s*%s\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)" % keyword, text, re.M):
            names[match.group(1)] = path
    return names


def rename_modules(text, names):
    """Prefix the declarations and instances of the given modules."""
    alternatives = "|".join(sorted(names, key=len, reverse=True))
    text = re.sub(r"(^\s*module\s+)(%s)\b" % alternatives, r"\1" + PREFIX + r"\2", text, flags=re.M)
    text = re.sub(r"(\bendmodule\s*:\s*)(%s)\b" % alternatives, r"\1" + PREFIX + r"\2", text)
    instance = r"(^\s*)(%s)(\s*(?:#\s*\(|[A-Za-z_]\w*\s*(?:\[[^\]]*\]\s*)?\())" % alternatives
    return re.sub(instance, r"\1" + PREFIX + r"\2\3", text, flags=re.M)


def reference_copy(release_texts, gated_texts, folder):
    """Rename every module of the release, and every package that the gated copy changed."""
    modules = declared(release_texts, "module")
    release_packages = declared(release_texts, "package")
    gated_packages = declared(gated_texts, "package")
    shared = []
    renamed = []
    for name, path in release_packages.items():
        other = gated_packages.get(name)
        if other is not None and gated_texts[other] == release_texts[path]:
            shared.append(name)
        else:
            renamed.append(name)
    files = []
    for path, text in release_texts.items():
        if any(release_packages[name] == path for name in shared):
            continue
        text = rename_modules(text, modules)
        for name in renamed:
            text = re.sub(r"\b%s\b" % name, PREFIX + name, text)
        target = os.path.join(folder, os.path.basename(path))
        write(target, text)
        files.append(target)
    say("release 1.1: %d modules renamed, packages shared: %s, renamed: %s"
        % (len(modules), ", ".join(sorted(shared)) or "none", ", ".join(sorted(renamed)) or "none"))
    return files, shared


def gated_copy(texts, folder, shared_packages):
    """Copy the gated RTL with its top renamed. Shared packages are returned first."""
    packages = []
    files = []
    declarations = declared(texts, "package")
    for path, text in texts.items():
        if os.path.basename(path) == TOP + ".sv":
            text, count = re.subn(r"(^\s*module\s+)%s\b" % TOP, r"\g<1>" + GATED_TOP, text, flags=re.M)
            if count != 1:
                raise Failure("no module %s in %s" % (TOP, path))
        target = os.path.join(folder, os.path.basename(path))
        write(target, text)
        shared = any(declarations.get(name) == path for name in shared_packages)
        (packages if shared else files).append(target)
    return packages, files


def split_variables(texts):
    """Variables that carry a split_var metacomment, as (module, variable, path)."""
    found = []
    for path, text in texts.items():
        module = re.search(r"^\s*module\s+([A-Za-z_]\w*)", text, re.M)
        for match in re.finditer(r"([A-Za-z_]\w*)\s*/\*\s*verilator\s+split_var\s*\*/", text):
            found.append((module.group(1) if module else None, match.group(1), path))
    return found


def add_probes(texts, gated, copied):
    """Give every split variable a probe, and copy its start state from inside its module.

    Verilator refuses to split a variable that another module names, so the wrapper
    reads the probe instead, and the module copies the start state itself through an
    upward reference to the release copy.
    """
    probes = {}
    for module, variable, source in split_variables(texts):
        instances = [path for path, name in gated.instances.items() if name == module]
        if not instances:
            continue
        if len(instances) > 1:
            raise Failure("split variable %s.%s: %d instances, a probe serves one" % (module, variable, len(instances)))
        path = instances[0] + "." + variable
        if gated.unpacked(path):
            raise Failure("split variable %s is unpacked, which the probe does not take" % path)
        probe = ("\n  // Gating comparison probe of %s\n"
                 "  logic [$bits(%s)-1:0] gating_probe_%s;\n\n"
                 "  assign gating_probe_%s = %s;\n" % (variable, variable, variable, variable, variable))
        if path in copied:
            probe += ("\n  initial begin\n"
                      "    %s = u_reference.%s;\n"
                      "  end\n" % (variable, path))
        text = texts[source]
        start = re.search(r"^\s*module\s+%s\b" % module, text, re.M).start()
        end = text.index("endmodule", start)
        texts[source] = text[:end] + probe.lstrip("\n") + "\n" + text[end:]
        probes[path] = instances[0] + ".gating_probe_" + variable
    return probes


# Planted faults

def plant_register(texts, target):
    """Flip bit 0 of the value that one register loads."""
    module, _, register = target.partition(".")
    path = next((p for p in texts if os.path.basename(p) == module + ".sv"), None)
    if path is None or not register:
        raise Failure("register plant %s: no such module file" % target)
    pattern = re.compile(r"(\b%s\s*<=\s*)([^;]+);" % re.escape(register))
    text, count = pattern.subn(r"\1(\2) ^ 1'b1;", texts[path], count=1)
    if count == 0:
        raise Failure("register plant %s: no nonblocking assignment to %s" % (target, register))
    texts[path] = text
    return "%s loads its next value with bit 0 flipped" % target


def plant_gate(texts, target):
    """Hold the enable of one gate low in one cycle of eight."""
    path = next((p for p in texts if os.path.basename(p) == "clock_gate.sv"), None)
    if path is None:
        raise Failure("gate plant: no clock_gate.sv in the gated copy")
    text = texts[path]
    if not re.search(r"\.GATE\s*\(\s*enable\s*\)", text):
        raise Failure("gate plant: clock_gate does not pass enable to the cell's GATE pin")
    body = ("\n  // Drop the enable of the planted instance\n"
            "  string planted_path;\n"
            "  logic planted;\n"
            "  logic [2:0] planted_count;\n\n"
            "  initial begin\n"
            "    planted_path = $sformatf(\"%%m\");\n"
            "    planted = planted_path.len() >= %d\n"
            "              && planted_path.substr(planted_path.len() - %d, planted_path.len() - 1) == \"%s\";\n"
            "    if (planted) begin\n"
            "      $display(\"gating compare: planted gate fault in %%s\", planted_path);\n"
            "    end\n"
            "  end\n\n"
            "  always @(posedge clk) begin\n"
            "    planted_count <= planted_count + 3'd1;\n"
            "  end\n" % (len(target) + 1, len(target) + 1, "." + target))
    text = re.sub(r"\)\s*;", lambda match: match.group(0) + body, text, count=1)
    text = re.sub(r"\.GATE\s*\(\s*enable\s*\)", ".GATE (enable & ~(planted && planted_count == 3'd0))", text)
    texts[path] = text
    return "gate %s has its enable held low in one cycle of eight" % target


def plant_scaler_hold(texts):
    """Make the scaling units' stage registers load only while their stage is valid."""
    path = next((p for p in texts if os.path.basename(p) == "mv_scaler.sv"), None)
    text = texts.get(path, "")
    text, operand = re.subn(r"always_ff @\(posedge clk\) begin(\s*)operand_mv_x <=",
                            r"always_ff @(posedge clk) if (in_valid) begin\1operand_mv_x <=", text)
    text, product = re.subn(r"always_ff @\(posedge clk\) begin(\s*)product_tag <=",
                            r"always_ff @(posedge clk) if (operand_valid) begin\1product_tag <=", text)
    if operand != 1 or product != 1:
        raise Failure("scaler hold plant: the stage registers of mv_scaler are not those of 1.1")
    texts[path] = text
    return "the scaling units' stage registers hold while their stage is not valid"


def apply_plant(texts, plant):
    kind, _, target = plant.partition(":")
    if kind == "register":
        return plant_register(texts, target or "motion_predictor.in_stamp")
    if kind == "gate":
        if not target:
            raise Failure("gate plant: name the gate instance, e.g. gate:u_motion_predictor.u_ring_gate")
        return plant_gate(texts, target)
    if kind == "scaler-hold":
        return plant_scaler_hold(texts)
    raise Failure("unknown plant %s" % plant)


def check_plants(plants, compared, gated):
    """Refuse a plant whose target is not in the elaborated gated copy."""
    for plant in plants:
        kind, _, target = plant.partition(":")
        if kind == "register":
            module, _, register = (target or "motion_predictor.in_stamp").partition(".")
            hits = [path for path, _ in compared if path.rsplit(".", 1)[1] == register
                    and gated.instances.get(path.rsplit(".", 1)[0]) == module]
            if not hits:
                raise Failure("register plant %s: not a compared register" % target)
        elif kind == "gate" and gated.instances.get(target) != "clock_gate":
            raise Failure("gate plant %s: no clock_gate instance of that path in the gated copy" % target)


# Elaborated hierarchy

def elaborate(files, top, folder, models):
    os.makedirs(folder, exist_ok=True)
    command = ELABORATE + ["--top-module", top, "--Mdir", folder] + models + files
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    tree = os.path.join(folder, "V%s.tree.json" % top)
    with open(os.path.join(folder, "elaborate.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout)
    if result.returncode != 0 or not os.path.exists(tree):
        errors = [line for line in result.stdout.splitlines() if line.startswith("%Error")]
        raise Failure("elaboration of %s failed: %s" % (top, "; ".join(errors[:5]) or "see " + folder))
    with open(tree) as handle:
        return json.load(handle)


def join(path, scope):
    return ".".join(([path] if path else []) + scope)


class Hierarchy:
    """Variables and nonblocking targets of an elaborated design, by hierarchical path."""

    def __init__(self, tree, top):
        self.modules = {module["addr"]: module for module in tree["modulesp"]}
        self.types = {}
        for node in tree.get("miscsp", []):
            if node.get("type") == "TYPETABLE":
                for dtype in node.get("typesp", []):
                    self.types[dtype["addr"]] = dtype
        roots = [module for module in tree["modulesp"] if module["name"] == top]
        if not roots:
            raise Failure("top %s not in the elaborated tree" % top)
        self.variables = {}
        self.targets = {}
        self.instances = {}
        self.walk_module(roots[0], "")

    def walk_module(self, module, path):
        self.instances[path] = module.get("origName", module["name"])
        scopes = {}
        written = []
        cells = []
        self.scan(module.get("stmtsp", []), [], None, False, scopes, written, cells)
        for address, process in written:
            if address in scopes:
                name = join(path, scopes[address][0])
                self.targets.setdefault(name, (process, self.instances[path], path))
        for scope, dtype in scopes.values():
            self.variables[join(path, scope)] = dtype
        for scope, module_address in cells:
            self.walk_module(self.modules[module_address], join(path, scope))

    def scan(self, node, scope, process, local, scopes, written, cells):
        if isinstance(node, list):
            for item in node:
                self.scan(item, scope, process, local, scopes, written, cells)
            return
        if not isinstance(node, dict):
            return
        kind = node.get("type")
        if kind == "VAR" and not local:
            scopes[node["addr"]] = (scope + [node["name"]], node.get("dtypep"))
        elif kind == "GENBLOCK":
            scope = scope + [node["name"]]
        elif kind == "CELL":
            cells.append((scope + [node["name"]], node["modp"]))
            return
        elif kind == "ALWAYS":
            process = node.get("keyword")
            local = True
        elif kind in ("FUNC", "TASK"):
            local = True
        elif kind == "ASSIGNDLY" and process in ("always_ff", "always"):
            for address in self.written(node.get("lhsp", [])):
                written.append((address, process))
        for key, value in node.items():
            if isinstance(value, (list, dict)):
                self.scan(value, scope, process, local, scopes, written, cells)

    def written(self, node):
        if isinstance(node, list):
            for item in node:
                yield from self.written(item)
        elif isinstance(node, dict):
            if node.get("type") == "VARREF" and "W" in node.get("access", ""):
                yield node["varp"]
            for key, value in node.items():
                if key not in ("lsbp", "bitp", "widthp") and isinstance(value, (list, dict)):
                    yield from self.written(value)

    def unpacked(self, path):
        dtype = self.types.get(self.variables.get(path))
        return dtype is not None and dtype.get("type") == "UNPACKARRAYDTYPE"

    def unit_of(self, path):
        """The compared unit instance above a path, or None."""
        parts = path.split(".")
        for depth in range(1, len(parts)):
            instance = ".".join(parts[:depth])
            if self.instances.get(instance, "").removeprefix(PREFIX) in UNITS:
                return instance
        return None


# Comparison lists

def stage_condition(reference, path):
    """The stage valid flag that qualifies a scaling unit register, or None."""
    process, module, instance = reference.targets[path]
    stages = STAGE_VALID.get(module.removeprefix(PREFIX))
    if not stages:
        return None
    name = path.rsplit(".", 1)[1]
    for stage, valid in stages.items():
        if name.startswith(stage + "_") and name != valid:
            flag = instance + "." + valid
            if flag not in reference.targets:
                raise Failure("stage valid flag %s not found among the registers of 1.1" % flag)
            return flag
    return None


def comparison_lists(reference, gated, strict_stages):
    compared = []
    missing = []
    copied = []
    for path in sorted(reference.targets):
        process, module, instance = reference.targets[path]
        present = path in gated.variables
        if path in gated.targets and reference.unpacked(path) == gated.unpacked(path):
            copied.append(path)
        if process != "always_ff" or reference.unit_of(path) is None:
            continue
        if not present:
            missing.append(path)
            continue
        condition = None if strict_stages else stage_condition(reference, path)
        compared.append((path, condition))
    for flag in {condition for _, condition in compared if condition}:
        if flag not in [path for path, _ in compared]:
            raise Failure("stage valid flag %s is not itself compared" % flag)
    return compared, missing, copied


def gated_gates(gated, units_only=True):
    return sorted(path for path, module in gated.instances.items()
                  if module == "clock_gate" and (gated.unit_of(path) is not None or not units_only))


# Wrapper

def top_header(text):
    """Imports, parameters and ports of the top, from its ANSI header."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+%s\b" % TOP, text)
    if match is None:
        raise Failure("no module %s in the top file" % TOP)
    position = match.end()
    imports = []
    while True:
        found = re.match(r"\s*import\s+([^;]+);", text[position:])
        if not found:
            break
        imports.append(found.group(1).strip())
        position += found.end()
    parameters = []
    found = re.match(r"\s*#\s*\(", text[position:])
    if found:
        position += found.end()
        body, position = balanced(text, position)
        parameters = [item.strip() for item in split_top(body) if item.strip()]
    found = re.match(r"\s*\(", text[position:])
    if not found:
        raise Failure("no port list in the top header")
    body, position = balanced(text, position + found.end())
    ports = []
    direction = None
    kind = ""
    for item in split_top(body):
        item = " ".join(item.split())
        if not item:
            continue
        words = re.match(r"^(?:(input|output|inout)\s+)?(.*?)\s*([A-Za-z_]\w*)$", item)
        if words is None:
            raise Failure("cannot read the port declaration '%s'" % item)
        if words.group(1):
            direction = words.group(1)
            kind = words.group(2)
        elif words.group(2):
            kind = words.group(2)
        if direction is None:
            raise Failure("port %s has no direction" % words.group(3))
        ports.append((direction, kind or "logic", words.group(3)))
    return imports, parameters, ports


def balanced(text, position):
    depth = 1
    start = position
    while depth:
        if position >= len(text):
            raise Failure("unbalanced parentheses in the top header")
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
        position += 1
    return text[start:position - 1], position


def split_top(body):
    items = []
    depth = 0
    current = ""
    for char in body:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == "," and depth == 0:
            items.append(current)
            current = ""
        else:
            current += char
    items.append(current)
    return items


def value_text(path, unpacked):
    return "$sformatf(\"%%%s\", %s)" % ("p" if unpacked else "h", path)


def wrapper(header, compared, copied, reference, release_ports, probes):
    imports, parameters, ports = header
    missing_ports = [name for _, _, name in ports if name not in release_ports]
    if missing_ports:
        raise Failure("ports missing from the 1.1 top: " + ", ".join(missing_ports))
    parameter_names = [re.search(r"([A-Za-z_]\w*)\s*=", item).group(1) for item in parameters]
    outputs = [(kind, name) for direction, kind, name in ports if direction == "output"]
    lines = ["// Gating comparison top", "", "module %s" % TOP]
    lines += ["  import %s;" % item for item in imports]
    if parameters:
        lines.append("#(")
        lines.append(",\n".join("  " + item for item in parameters))
        lines.append(") (")
    else:
        lines.append("(")
    lines.append(",\n".join("  %-6s %s %s" % (direction, kind, name) for direction, kind, name in ports))
    lines += [");", ""]

    lines.append("  // outputs of release 1.1")
    for kind, name in outputs:
        lines.append("  %s reference_%s;" % (kind, name))
    lines.append("")

    assignments = ", ".join(".%s (%s)" % (name, name) for name in parameter_names)
    for module, instance, prefix in ((PREFIX + TOP, "u_reference", "reference_"), (GATED_TOP, "u_gated", "")):
        lines.append("  %s %s%s (" % (module, "#(%s) " % assignments if assignments else "", instance))
        connections = []
        for direction, kind, name in ports:
            signal = prefix + name if direction == "output" else name
            connections.append("    .%-14s (%s)" % (name, signal))
        lines.append(",\n".join(connections))
        lines += ["  );", ""]

    lines += ["  longint cycle;", "  longint compared_cycles;", "  int differences;",
              "  bit reset_seen;", "  bit released;", "  longint register_bits;", "  longint output_bits;", ""]

    lines.append("  // Start both copies from the same state")
    lines.append("  initial begin")
    for path in copied:
        target = "u_gated." + path
        if reference.unpacked(path):
            lines.append("    %s = u_reference.%s;" % (target, path))
        else:
            lines.append("    %s = type(%s)'(u_reference.%s);" % (target, target, path))
    lines += ["  end", ""]

    qualified = sum(1 for _, condition in compared if condition)
    lines.append("  // Report the compared registers and outputs")
    lines.append("  initial begin")
    for path, _ in compared:
        gated_path = probes.get(path, path)
        lines.append("    if ($bits(u_reference.%s) != $bits(u_gated.%s)) begin" % (path, gated_path))
        lines.append("      $error(\"gating compare: %s is %%0d bits in 1.1 and %%0d in the gated copy\", "
                     "$bits(u_reference.%s), $bits(u_gated.%s));" % (path, path, gated_path))
        lines.append("    end")
        lines.append("    register_bits += $bits(u_reference.%s);" % path)
    for _, name in outputs:
        lines.append("    output_bits += $bits(%s);" % name)
    lines.append("    $display(\"gating compare: %d registers, %%0d bits\", register_bits);" % len(compared))
    lines.append("    $display(\"gating compare: %d outputs, %%0d bits; %d registers compared only while "
                 "their stage is valid\", output_bits);" % (len(outputs), qualified))
    lines += ["  end", ""]

    lines += ["  task automatic differ(input string name, input string reference_value, input string gated_value);",
              "    differences++;",
              "    $error(\"gating compare: %s differs at cycle %0d, release 1.1 %s, gated %s\", name, cycle,",
              "           reference_value, gated_value);",
              "  endtask", ""]

    lines.append("  task automatic compare_outputs();")
    for _, name in outputs:
        lines.append("    if (reference_%s !== %s) begin" % (name, name))
        lines.append("      differ(\"output %s\", $sformatf(\"%%h\", reference_%s), $sformatf(\"%%h\", %s));"
                     % (name, name, name))
        lines.append("    end")
    lines += ["  endtask", ""]

    lines.append("  task automatic compare_registers();")
    for path, condition in compared:
        unpacked = reference.unpacked(path)
        gated_path = probes.get(path, path)
        test = "u_reference.%s %s u_gated.%s" % (path, "!=" if unpacked else "!==", gated_path)
        if condition:
            test = "u_reference.%s && %s" % (condition, test)
        lines.append("    if (%s) begin" % test)
        lines.append("      differ(\"%s\", %s, %s);" % (path, value_text("u_reference." + path, unpacked),
                                                        value_text("u_gated." + gated_path, unpacked)))
        lines.append("    end")
    lines += ["  endtask", ""]

    lines += ["  // Compare at every rising edge after the first release of rst_n",
              "  always @(posedge clk) begin",
              "    if (rst_n === 1'b0) begin",
              "      reset_seen = 1'b1;",
              "    end else if (reset_seen) begin",
              "      released = 1'b1;",
              "    end",
              "    if (released) begin",
              "      compared_cycles++;",
              "      compare_outputs();",
              "      compare_registers();",
              "    end",
              "    cycle++;",
              "  end", "",
              "  final begin",
              "    if (differences == 0) begin",
              "      $display(\"gating compare: PASS, %0d cycles compared\", compared_cycles);",
              "    end else begin",
              "      $display(\"gating compare: FAIL, %0d differences in %0d cycles\", differences, compared_cycles);",
              "    end",
              "  end", "", "endmodule", ""]
    return "\n".join(lines)


# Main

SOURCE_NAMES = {"rtl": "rtl/", "2.2": "the RTL of 2.2 (%s)" % GATED_RELEASE, "1.1": "release 1.1"}


def generate(folder, gated_source="rtl", plants=(), strict_stages=False):
    """Write both copies and the wrapper into folder. Returns the manifest."""
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    say("release %s with %s, gated copy from %s" % (RELEASE, RELEASE_PATCH, SOURCE_NAMES[gated_source]))
    release_design, release_texts = release_sources(os.path.join(folder, "release"))
    if gated_source == "rtl":
        gated_design, gated_texts = current_sources()
    elif gated_source == "2.2":
        gated_design, gated_texts = gated_release_sources()
    elif gated_source == "1.1":
        gated_design, gated_texts = release_design, dict(release_texts)
    else:
        raise Failure("unknown gated source %s" % gated_source)

    notes = [apply_plant(gated_texts, plant) for plant in plants]
    for note in notes:
        say("planted: " + note)

    reference_files, shared = reference_copy(release_texts, gated_texts, os.path.join(folder, "reference"))
    package_files, gated_files = gated_copy(gated_texts, os.path.join(folder, "gated"), shared)
    models = kit_models(gated_design)

    say("elaborating both copies")
    reference = Hierarchy(elaborate(package_files + reference_files, PREFIX + TOP,
                                    os.path.join(folder, "elaborate_reference"), models), PREFIX + TOP)
    gated = Hierarchy(elaborate(package_files + gated_files, GATED_TOP,
                                os.path.join(folder, "elaborate_gated"), models), GATED_TOP)
    release_modules = declared(release_texts, "module")
    stray = sorted({module for module in reference.instances.values() if module in release_modules})
    if stray:
        raise Failure("modules of 1.1 left without the prefix: " + ", ".join(stray))

    compared, missing, copied = comparison_lists(reference, gated, strict_stages)
    if not compared:
        raise Failure("no register of the motion units found in 1.1")
    if missing:
        raise Failure("%d registers of 1.1 are missing from the gated copy: %s"
                      % (len(missing), ", ".join(missing[:10]) + (" ..." if len(missing) > 10 else "")))
    extra = sorted(path for path in gated.targets if gated.unit_of(path) and path not in reference.targets)
    gates = gated_gates(gated)
    check_plants(plants, compared, gated)

    probes = add_probes(gated_texts, gated, copied)
    copied = [path for path in copied if path not in probes]
    package_files, gated_files = gated_copy(gated_texts, os.path.join(folder, "gated"), shared)
    for path, probe in sorted(probes.items()):
        say("split variable %s is read through %s" % (path, probe))

    top_path = "rtl/%s.sv" % TOP
    header = top_header(gated_texts[top_path])
    release_ports = {name for _, _, name in top_header(release_texts[top_path])[2]}
    wrapper_path = os.path.join(folder, "gating_top.sv")
    write(wrapper_path, wrapper(header, compared, copied, reference, release_ports, probes))

    manifest = {
        "release": RELEASE,
        "gated_source": gated_source,
        "plants": list(plants),
        "plant_notes": notes,
        "strict_stages": strict_stages,
        "models": models,
        "files": package_files + reference_files + gated_files + [wrapper_path],
        "compared": [{"path": path, "stage_valid": condition} for path, condition in compared],
        "copied": len(copied),
        "gated_only": extra,
        "probes": probes,
        "gates": gates,
        "all_gates": gated_gates(gated, units_only=False),
    }
    with open(os.path.join(folder, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=1)
    qualified = sum(1 for _, condition in compared if condition)
    say("%d registers compared (%d of them while their stage is valid), %d copied at the start"
        % (len(compared), qualified, len(copied)))
    say("%d registers of the gated units exist only in the gated copy and are not compared" % len(extra))
    say("%d clock gates in the gated units%s" % (len(gates), (": " + ", ".join(gates[:6]) + (" ..." if len(gates) > 6 else "")) if gates else ""))
    return manifest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gated", default="rtl", choices=["rtl", "2.2", "1.1"],
                        help="source of the gated copy: the current rtl/, the RTL of 2.2 or release 1.1 itself")
    parser.add_argument("--plant", action="append", default=[],
                        help="register[:MODULE.REGISTER], gate:INSTANCE or scaler-hold")
    parser.add_argument("--strict-stages", action="store_true",
                        help="compare the scaling units' stage registers in every cycle")
    parser.add_argument("--out", default=os.path.join(BUILD, "sources"))
    args = parser.parse_args()
    try:
        generate(args.out, args.gated, args.plant, args.strict_stages)
    except Failure as failure:
        print("generate: FAIL: %s" % failure, flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
