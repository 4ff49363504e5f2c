#!/usr/bin/env python3
"""Comparison bench: two design files' RTL under prefixed module names, below a shim top that compares their ports."""

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\\n])*")
  | (?P<number>'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<name>[`$]?[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<space>\s+)
  | (?P<other>.)
""", re.S | re.X)
DECLARING = {"module", "macromodule", "interface", "package", "program", "primitive"}
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# Compiler directives that would reach across both copies
SHARED_DIRECTIVES = {"`define", "`undef", "`undefineall", "`include"}


class CompareError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        yield match.lastgroup, match.group()


def declared_names(text, path, copied=True):
    names = []
    expect_name = False
    for kind, value in tokens(text):
        if kind in ("comment", "space"):
            continue
        if copied and kind == "name" and value in SHARED_DIRECTIVES:
            raise CompareError("%s uses %s, which both copies would share" % (path, value))
        if expect_name:
            if kind == "name" and value in ("static", "automatic"):
                continue
            if kind == "name":
                names.append(value)
            expect_name = False
        elif kind == "name" and value in DECLARING:
            expect_name = True
    return names


def renamed(text, names, prefix):
    """Prefix every reference to a name in names, leaving comments, strings and port connections alone."""
    out = []
    previous = ""
    for kind, value in tokens(text):
        if kind == "name" and value in names and previous != ".":
            value = prefix + value
        out.append(value)
        if kind not in ("comment", "space"):
            previous = value
    return "".join(out)


def without_comments(text):
    return "".join(" " if kind == "comment" else value for kind, value in tokens(text))


# Source tree of a design

class Copy:
    def __init__(self, design_path, prefix, root=None):
        self.design_path = design_path
        self.prefix = prefix
        self.design = json.loads(Path(design_path).read_text())
        files = self.design["files"]
        roots = {name[:name.rindex("rtl/")] for name in files if "rtl/" in name}
        if len(roots) != 1 or not all("rtl/" in name for name in files):
            raise CompareError("the RTL of %s is not in one tree" % design_path)
        self.design_root = roots.pop()
        self.root = Path(root) if root else Path(self.design_root)
        self.files = [self.local(name) for name in files]
        self.models = [self.root / "rtl" / "macros" / (macro + ".sv") for macro in self.design.get("macros", [])]
        if not self.models:
            raise CompareError("%s names no macros" % design_path)
        for path in self.files + self.models:
            if not path.is_file():
                raise CompareError("%s: no %s" % (design_path, path))

        self.texts = {path: path.read_text() for path in self.files + self.models}
        self.declared = {path: declared_names(text, path) for path, text in self.texts.items()}
        self.kit_files = []
        for path, names in self.declared.items():
            kit = [name for name in names if KIT_CELL.search(name)]
            if kit and len(kit) != len(names):
                raise CompareError("%s declares kit cells beside other modules" % path)
            if kit:
                self.kit_files.append(path)
        self.names = {name for path, names in self.declared.items() if path not in self.kit_files for name in names}
        self.top = self.design["top"]
        if self.top not in self.names:
            raise CompareError("%s: no module %s in its files" % (design_path, self.top))

        # The bench's own sources, and the kit cell models that it brings
        self.bench_files, self.bench_kit_files = [], []
        for name in self.design["bench"]["files"]:
            path = self.local(name)
            if not path.is_file():
                raise CompareError("%s: no %s" % (design_path, path))
            names = declared_names(path.read_text(), path, copied=False)
            if names and all(KIT_CELL.search(name) for name in names):
                self.bench_kit_files.append(path)
            else:
                self.bench_files.append(path)

    def local(self, name):
        if name.startswith(self.design_root):
            return self.root / name[len(self.design_root):]
        return Path(name)

    def write(self, folder, generator_note):
        written = []
        for path in self.files + self.models:
            if path in self.kit_files:
                continue
            target = folder / "rtl" / (self.prefix + path.name)
            if path in self.models:
                target = folder / "rtl" / "macros" / (self.prefix + path.name)
            if target.exists():
                raise CompareError("two files of %s are named %s" % (self.design_path, path.name))
            text = renamed(self.texts[path], self.names, self.prefix)
            target.write_text("// Generated by scripts/compare_bench.py from %s, %s\n%s" % (path, generator_note, text))
            if path in self.files:
                written.append(target)
        return written

    def top_header(self):
        for path in self.files:
            text = without_comments(self.texts[path])
            match = re.search(r"\bmodule\s+%s\b" % re.escape(self.top), text)
            if match:
                return parse_header(text[match.end():], self.top)
        raise CompareError("no declaration of %s" % self.top)


# Top-level header

def balanced(text, start):
    """Text inside the parentheses that open at start, and the index after the closing one."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    raise CompareError("unbalanced parentheses")


def split_list(text):
    items, depth, current = [], 0, []
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == "," and depth == 0:
            items.append("".join(current).strip())
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        items.append("".join(current).strip())
    return [" ".join(item.split()) for item in items]


def parse_header(text, top):
    position = len(text) - len(text.lstrip())
    parameters = []
    if text[position] == "#":
        open_at = text.index("(", position)
        inside, position = balanced(text, open_at)
        parameters = split_list(inside)
    inside, position = balanced(text, text.index("(", position))
    if not text[position:].lstrip().startswith(";"):
        raise CompareError("cannot read the header of %s" % top)

    parameter_names = []
    for item in parameters:
        match = re.match(r"^(?:parameter\s+|localparam\s+)?.*?\b([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*=", item)
        if not match:
            raise CompareError("cannot read parameter '%s' of %s" % (item, top))
        parameter_names.append(match.group(1))

    ports = []
    direction, kind = None, "logic"
    if not split_list(inside):
        raise CompareError("%s has no ports" % top)
    for item in split_list(inside):
        match = re.match(r"^(?:(input|output|inout)\b\s*)?(.*?)\s*\b([A-Za-z_]\w*)\s*((?:\[[^\]]*\]\s*)*)$", item)
        if not match:
            raise CompareError("cannot read port '%s' of %s" % (item, top))
        if match.group(1):
            direction = match.group(1)
            kind = match.group(2) or "logic"
        elif match.group(2):
            kind = match.group(2)
        if direction is None:
            raise CompareError("%s has a port list without directions" % top)
        ports.append((direction, kind, match.group(3), match.group(4).strip()))
    return parameters, parameter_names, ports


# Shim top

def shim_text(top, header, old, new, clocks, source_note):
    parameters, parameter_names, ports = header
    names = [name for _, _, name, _ in ports]
    outputs = [(kind, name, unpacked) for direction, kind, name, unpacked in ports if direction != "input"]
    old_label, new_label = old.prefix.rstrip("_"), new.prefix.rstrip("_")
    lines = ["// Generated by scripts/compare_bench.py: %s" % source_note]
    if parameters:
        lines.append("module %s #(" % top)
        lines.append(",\n".join("    %s" % item for item in parameters))
        lines.append(") (")
    else:
        lines.append("module %s (" % top)
    lines.append(",\n".join("    %s %s %s%s" % (direction, kind, name, " " + unpacked if unpacked else "")
                            for direction, kind, name, unpacked in ports))
    lines.append(");")
    lines.append("")
    lines.append("    timeunit 1ns;")
    lines.append("    timeprecision 1ps;")
    lines.append("")

    lines.append("    // Outputs of %s" % old_label)
    for kind, name, unpacked in outputs:
        lines.append("    %s %s%s%s;" % (kind, old.prefix, name, " " + unpacked if unpacked else ""))
    lines.append("")

    # Both copies, the new one on the ports
    override = ""
    if parameter_names:
        override = " #(\n%s\n    )" % ",\n".join("        .%s(%s)" % (name, name) for name in parameter_names)
    width = max(len(name) for name in names)
    for copy, instance in ((new, "u_" + new_label), (old, "u_" + old_label)):
        lines.append("    %s%s%s %s (" % (copy.prefix, top, override, instance))
        connections = []
        for direction, _, name, _ in ports:
            signal = name if direction == "input" or copy is new else old.prefix + name
            connections.append("        .%-*s(%s)" % (width, name, signal))
        lines.append(",\n".join(connections))
        lines.append("    );")
        lines.append("")

    # A run of the bench on other cases names itself with +compare_run
    lines.append("    string run_name;")
    lines.append("")
    lines.append("    initial begin")
    lines.append("        if (!$value$plusargs(\"compare_run=%s\", run_name)")
    lines.append("                && !$value$plusargs(\"test=%s\", run_name)) run_name = \"workload\";")
    lines.append("    end")
    lines.append("")

    # The first port in port order that differs, or an empty string
    lines.append("    function automatic string first_difference();")
    for _, name, _ in outputs:
        lines.append("        if (%s !== %s%s) begin" % (name, old.prefix, name))
        message = "port %s differs at %%0.3f ns in run %%s: %s %%0d'h%%h, %s %%0d'h%%h" % (name, new_label, old_label)
        lines.append("            return $sformatf(\"%s\"," % message)
        lines.append("                             $realtime, run_name, $bits(%s), %s, $bits(%s%s), %s%s);"
                     % (name, name, old.prefix, name, old.prefix, name))
        lines.append("        end")
    lines.append("        return \"\";")
    lines.append("    endfunction")
    lines.append("")

    # A receiver on either clock sees a port only at an edge, so we compare
    # the values held up to every edge of every clock. Falling edges are
    # taken too, which bounds the report to half a period after the change.
    events = " or ".join("%s %s" % (edge, clock) for clock in clocks for edge in ("posedge", "negedge"))
    lines.append("    // Both edges of every clock")
    lines.append("    always @(%s) begin" % events)
    lines.append("        string difference;")
    lines.append("        difference = first_difference();")
    lines.append("        if (difference != \"\") begin")
    lines.append("            $display(\"BENCH FAIL %s: %s\", run_name, difference);")
    lines.append("            $fatal(1, \"%s\", difference);")
    lines.append("        end")
    lines.append("    end")
    lines.append("")
    lines.append("    // The values left after the last edge")
    lines.append("    final begin")
    lines.append("        string difference;")
    lines.append("        difference = first_difference();")
    lines.append("        if (difference != \"\") $display(\"BENCH FAIL %s: %s\", run_name, difference);")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="design file of the reference level")
    parser.add_argument("--new", required=True, help="design file of the level under comparison")
    parser.add_argument("--old-prefix", default="old_", help="prefix of the reference's module names")
    parser.add_argument("--new-prefix", default="new_", help="prefix of the new level's module names")
    parser.add_argument("--new-root", help="tree to read the new level's sources from, in place of its design file's")
    parser.add_argument("--out", required=True, help="folder of the generated tree and design file")
    arguments = parser.parse_args()

    try:
        if arguments.old_prefix == arguments.new_prefix:
            raise CompareError("both copies have the prefix %s" % arguments.old_prefix)
        old = Copy(arguments.old, arguments.old_prefix)
        new = Copy(arguments.new, arguments.new_prefix, arguments.new_root)
        top = old.top
        if new.top != top:
            raise CompareError("the tops differ: %s and %s" % (top, new.top))

        # Drop-in: the same parameters and ports
        old_header = old.top_header()
        new_header = new.top_header()
        if old_header[0] != new_header[0]:
            raise CompareError("the parameters of %s differ: %s and %s" % (top, old_header[0], new_header[0]))
        if old_header[2] != new_header[2]:
            changed = [pair for pair in zip(old_header[2], new_header[2]) if pair[0] != pair[1]]
            raise CompareError("the ports of %s differ: %s" % (top, changed[:3] or "in number"))
        port_names = {port[2] for port in old_header[2]}
        for _, _, name, _ in old_header[2]:
            if old.prefix + name in port_names:
                raise CompareError("port %s%s clashes with a copy of port %s" % (old.prefix, name, name))
        clocks = [clock["port"] for clock in old.design["clocks"]]
        inputs = {name for direction, _, name, _ in old_header[2] if direction == "input"}
        for clock in clocks:
            if clock not in inputs:
                raise CompareError("clock %s is not an input of %s" % (clock, top))

        # One model per kit cell, which both copies must agree on
        kit_texts, bench_kit = {}, {}
        for copy in (old, new):
            for path in copy.kit_files:
                if kit_texts.setdefault(path.name, copy.texts[path]) != copy.texts[path]:
                    raise CompareError("the copies hold different models in %s" % path.name)
            for path in copy.bench_kit_files:
                first = bench_kit.setdefault(path.name, path)
                if first.read_text() != path.read_text():
                    raise CompareError("the benches hold different models in %s" % path.name)
        if set(kit_texts) & set(bench_kit):
            raise CompareError("%s stand in both the RTL and the bench" % sorted(set(kit_texts) & set(bench_kit)))

        # The reference's testbench drives both copies
        old_bench = [path.read_text() for path in old.bench_files]
        if old_bench != [path.read_text() for path in new.bench_files]:
            print("compare bench: note: the benches of %s and %s differ, the first is used"
                  % (arguments.old, arguments.new), file=sys.stderr)

        out = Path(arguments.out)
        shutil.rmtree(out / "rtl", ignore_errors=True)
        (out / "rtl" / "macros").mkdir(parents=True)
        files = []
        for name, text in sorted(kit_texts.items()):
            target = out / "rtl" / name
            target.write_text(text)
            files.append(target)
        files += old.write(out, "module names prefixed %s" % old.prefix)
        files += new.write(out, "module names prefixed %s" % new.prefix)
        new_note = arguments.new + (" read from %s" % new.root if arguments.new_root else "")
        source_note = "%s (%s) against %s (%s)" % (new_note, new.prefix, arguments.old, old.prefix)
        shim = out / "rtl" / (top + ".sv")
        shim.write_text(shim_text(top, old_header, old, new, clocks, source_note))
        files.append(shim)

        # The reference's bench, clocks and resets
        design = {"generated": "scripts/compare_bench.py: " + source_note, "top": top,
                  "files": [str(path) for path in files], "inc": []}
        for key in ("clocks", "reset", "more_resets", "bench"):
            if key in old.design:
                design[key] = old.design[key]
        design["bench"] = dict(old.design["bench"])
        design["bench"]["files"] = [str(path) for path in old.bench_files] + [str(bench_kit[name])
                                                                              for name in sorted(bench_kit)]
        design["macros"] = [copy.prefix + macro for copy in (old, new) for macro in copy.design["macros"]]
        (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    except (CompareError, OSError, KeyError, ValueError) as error:
        print("compare bench: %s" % error, file=sys.stderr)
        return 1
    print("compare bench: %s, %d files" % (out / "design.json", len(files)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
