#!/usr/bin/env python3
# ============================================================================
# lockstep_wrapper.py
# Lockstep wrapper of release 1.1 and working RTL
# ============================================================================
"""Usage: scripts/lockstep_wrapper.py --pads IO_MODEL [--rtl DIR] [--out DIR] [--commit REV]

Writes OUT/reference (release RTL, names prefixed r11_), OUT/new (working RTL,
top renamed ratingen_new), OUT/pads.v, OUT/lockstep.sv and the file lists
reference.f, new.f and design.f for Verilator.
"""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PREFIX = "r11_"
SHOWN = 20


def fail(message):
    sys.exit(f"lockstep_wrapper: {message}")


def git_show(commit, path):
    result = subprocess.run(["git", "-C", ROOT, "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot read {path} at {commit}: {result.stderr.strip()}")
    return result.stdout


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


# ============================================================================
# Renaming
# ============================================================================

def defined_names(text):
    return re.findall(r"^\s*(?:module|package|interface)\s+(\w+)", text, re.M)


def prefix_names(text, names):
    # Only declarations, instantiations and package references are touched,
    # because several module names (eq, fft, hrg) also read as ordinary words.
    for name in names:
        new = PREFIX + name
        text = re.sub(rf"\b(module|package|interface)(\s+){name}\b", rf"\1\2{new}", text)
        text = re.sub(rf"\b(endmodule|endpackage|endinterface)(\s*:\s*){name}\b", rf"\1\2{new}", text)
        text = re.sub(rf"(?<![\w$.]){name}(?=\s*::)", new, text)
        text = re.sub(rf"^(\s*){name}(?=\s*#|\s+\w+\s*(\[[^\]]*\]\s*)?\()", rf"\g<1>{new}", text, flags=re.M)
    return text


# ============================================================================
# Pad models
# ============================================================================

def directed_pads(text):
    # The kit declares every pad pin inout. Verilator refuses an input port of
    # ratingen on an inout, so input and output pads get a directed pad pin.
    def direct(match):
        block = match.group(0)
        header = block.split(";", 1)[0]
        if re.search(r"\bp2c\b", header) and not re.search(r"\bc2p", header):
            return block.replace("inout pad;", "input pad;")
        if re.search(r"\bc2p\b", header) and not re.search(r"\b(p2c|c2p_en)\b", header):
            return block.replace("inout pad;", "output pad;")
        return block
    return re.sub(r"^module\b.*?^endmodule", direct, text, flags=re.S | re.M)


# ============================================================================
# Top ports and memory instances
# ============================================================================

def top_ports(text, module):
    match = re.search(rf"\bmodule\s+{module}\s*\((.*?)\);", text, re.S)
    if not match:
        fail(f"no port list of module {module}")
    ports = []
    for line in re.sub(r"//.*", "", match.group(1)).split(","):
        line = line.strip()
        if not line:
            continue
        port = re.fullmatch(r"(input|output|inout)\s+(?:wire|logic)?\s*(\[[^\]]+\])?\s*(\w+)", line)
        if not port:
            fail(f"unparsed port of {module}: {line}")
        ports.append((port.group(1), port.group(2) or "", port.group(3)))
    return ports


def memories(text):
    found = re.findall(r"^\s*(sram_(\d+)x(\d+))\s+(\w+)\s*\(", text, re.M)
    if not found:
        fail("no SRAM wrapper instance in ratingen_core")
    result = {}
    for _, depth, width, instance in found:
        result[instance] = ((int(depth) - 1).bit_length(), int(width))
    return result


# ============================================================================
# Wrapper text
# ============================================================================

CHECKER = """\
// ============================================================================
// lockstep.sv
// Release 1.1 and working RTL in lockstep
// ============================================================================

`timescale 1ns/1ps

package lockstep_pkg;

  bit     armed = 1'b0;
  longint cycles = 0;
  longint compared = 0;
  longint accesses = 0;
  longint mismatches = 0;

  function automatic void check(input string signal, input logic [63:0] reference, input logic [63:0] candidate);
    if (!armed) return;
    compared++;
    if (reference !== candidate) begin
      mismatches++;
      if (mismatches <= SHOWN)
        $display("LOCKSTEP MISMATCH %0.3f ns %s reference %0h new %0h", $realtime, signal, reference, candidate);
    end
  endfunction

endpackage

// Pins of one macro in both copies, sampled on each copy's own clock edge.
// A copy without an edge counts as idle, so a gated macro clock passes as
// long as the other copy did not access the macro on that edge.
module lockstep_sram #(
  parameter string NAME      = "",
  parameter int    ADDR_BITS = 9,
  parameter int    DATA_BITS = 64,
  parameter int    PINS      = 8 + 2 * ADDR_BITS + 4 * DATA_BITS
) (
  input wire            reference_clk,
  input wire [PINS-1:0] reference_pins,
  input wire            new_clk,
  input wire [PINS-1:0] new_pins
);

  typedef struct packed {
    logic                 men;
    logic                 wen;
    logic                 ren;
    logic [ADDR_BITS-1:0] addr;
    logic [DATA_BITS-1:0] din;
    logic [DATA_BITS-1:0] bm;
    logic                 bist_en;
    logic                 bist_men;
    logic                 bist_wen;
    logic                 bist_ren;
    logic [ADDR_BITS-1:0] bist_addr;
    logic [DATA_BITS-1:0] bist_din;
    logic [DATA_BITS-1:0] bist_bm;
  } pins_t;

  pins_t reference_sample = '0;
  pins_t new_sample = '0;
  bit    reference_edge = 1'b0;
  bit    new_edge = 1'b0;

  always @(posedge reference_clk) begin
    reference_sample = reference_pins;
    reference_edge = 1'b1;
  end

  always @(posedge new_clk) begin
    new_sample = new_pins;
    new_edge = 1'b1;
  end

  function automatic void check(input string pin, input logic [63:0] reference, input logic [63:0] candidate);
    lockstep_pkg::check({NAME, ".", pin}, reference, candidate);
  endfunction

  // Compare 100 ps after the edge, once both copies had their chance to clock
  always @(posedge reference_clk or posedge new_clk) begin
    pins_t r;
    pins_t n;
    #0.1;
    r = reference_edge ? reference_sample : '0;
    n = new_edge ? new_sample : '0;
    if (lockstep_pkg::armed && (r.men || r.bist_men)) lockstep_pkg::accesses++;

    if (reference_edge && new_edge) check("A_BIST_EN", r.bist_en, n.bist_en);

    check("A_MEN", r.men, n.men);
    if (r.men && n.men) begin
      check("A_WEN", r.wen, n.wen);
      check("A_REN", r.ren, n.ren);
      check("A_ADDR", r.addr, n.addr);
      if (r.wen && n.wen) begin
        check("A_DIN", r.din, n.din);
        check("A_BM", r.bm, n.bm);
      end
    end

    check("A_BIST_MEN", r.bist_men, n.bist_men);
    if (r.bist_men && n.bist_men) begin
      check("A_BIST_WEN", r.bist_wen, n.bist_wen);
      check("A_BIST_REN", r.bist_ren, n.bist_ren);
      check("A_BIST_ADDR", r.bist_addr, n.bist_addr);
      if (r.bist_wen && n.bist_wen) begin
        check("A_BIST_DIN", r.bist_din, n.bist_din);
        check("A_BIST_BM", r.bist_bm, n.bist_bm);
      end
    end

    reference_edge = 1'b0;
    new_edge = 1'b0;
  end

endmodule
""".replace("SHOWN", str(SHOWN))


def wrapper(ports, mems):
    lines = [CHECKER, "module ratingen ("]
    width = max(len(f"{direction}  wire {rng}") for direction, rng, _ in ports)
    for index, (direction, rng, name) in enumerate(ports):
        head = f"{direction:<6} wire {rng}"
        lines.append(f"  {head:<{width}} {name}{',' if index < len(ports) - 1 else ''}")
    lines += [");", ""]

    outputs = [(rng, name) for direction, rng, name in ports if direction == "output"]
    lines.append("  // Release outputs")
    for rng, name in outputs:
        lines.append(f"  wire {rng:<6} reference_{name};")
    lines.append("")

    for module, instance, prefix in (("ratingen_new", "u_new", ""), (PREFIX + "ratingen", "u_reference", "reference_")):
        lines.append(f"  {module} {instance} (")
        connections = []
        for direction, _, name in ports:
            signal = prefix + name if direction == "output" else name
            connections.append(f"    .{name:<12} ({signal})")
        lines.append(",\n".join(connections))
        lines += ["  );", ""]

    lines += [
        "  string test_name = \"unnamed\";",
        "",
        "  initial void'($value$plusargs(\"test=%s\", test_name));",
        "",
        "  // Start at the first reset, since the two copies start from different random states",
        "  always @(negedge rst_n) lockstep_pkg::armed = 1'b1;",
        "",
        "  always @(posedge core_clk) if (lockstep_pkg::armed) lockstep_pkg::cycles++;",
        "",
        "  // Output pins, 1 ns after every core_clk edge",
        "  always @(core_clk) begin",
        "    #1;",
    ]
    for _, name in outputs:
        lines.append(f"    lockstep_pkg::check(\"{name}\", reference_{name}, {name});")
    lines += ["  end", ""]

    # The clock is the one the macro model takes, A_BIST_CLK while A_BIST_EN is high
    lines += [
        "  // Memory macro pins",
        "`define LOCKSTEP_CLK(macro) (macro.A_BIST_EN ? macro.A_BIST_CLK : macro.A_CLK)",
        "`define LOCKSTEP_PINS(macro) {macro.A_MEN, macro.A_WEN, macro.A_REN, macro.A_ADDR, macro.A_DIN, macro.A_BM, \\",
        "  macro.A_BIST_EN, macro.A_BIST_MEN, macro.A_BIST_WEN, macro.A_BIST_REN, macro.A_BIST_ADDR, macro.A_BIST_DIN, \\",
        "  macro.A_BIST_BM}",
        "",
    ]
    for instance, (addr_bits, data_bits) in mems.items():
        reference_macro = f"u_reference.u_core.{instance}.u_sram"
        new_macro = f"u_new.u_core.{instance}.u_sram"
        lines += [
            f"  lockstep_sram #(\"{instance}\", {addr_bits}, {data_bits}) u_check_{instance.lower()} (",
            f"    .reference_clk  (`LOCKSTEP_CLK({reference_macro})),",
            f"    .reference_pins (`LOCKSTEP_PINS({reference_macro})),",
            f"    .new_clk        (`LOCKSTEP_CLK({new_macro})),",
            f"    .new_pins       (`LOCKSTEP_PINS({new_macro}))",
            "  );",
            "",
        ]

    lines += [
        "  final begin",
        "    $display(\"lockstep: %0d cycles, %0d comparisons, %0d memory accesses\", lockstep_pkg::cycles,",
        "             lockstep_pkg::compared, lockstep_pkg::accesses);",
        "    if (lockstep_pkg::mismatches == 0 && lockstep_pkg::cycles > 0 && lockstep_pkg::accesses > 0)",
        "      $display(\"LOCKSTEP PASS %s %0d cycles\", test_name, lockstep_pkg::cycles);",
        "    else",
        "      $display(\"LOCKSTEP FAIL %s %0d\", test_name, lockstep_pkg::mismatches);",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "lockstep"))
    parser.add_argument("--commit", default="f77c3d0")
    parser.add_argument("--pads", required=True)
    args = parser.parse_args()

    with open(args.pads) as handle:
        write(os.path.join(args.out, "pads.v"), directed_pads(handle.read()))

    # Release RTL
    reference_files = json.loads(git_show(args.commit, "design.json"))["files"]
    reference = {path: git_show(args.commit, path) for path in reference_files}
    names = sorted({name for text in reference.values() for name in defined_names(text)}, key=len, reverse=True)
    reference_list = []
    for path, text in reference.items():
        target = os.path.join(args.out, "reference", os.path.basename(path))
        write(target, prefix_names(text, names))
        reference_list.append(target)

    # Working RTL
    with open(os.path.join(ROOT, "design.json")) as handle:
        new_files = json.load(handle)["files"]
    new_list = []
    new_text = {}
    tops = 0
    for path in new_files:
        source = os.path.join(args.rtl, os.path.relpath(path, "rtl"))
        if not os.path.isfile(source):
            fail(f"missing {source}")
        with open(source) as handle:
            text = handle.read()
        new_text[os.path.basename(path)] = text
        text, count = re.subn(r"^(\s*module\s+)ratingen\b", r"\1ratingen_new", text, flags=re.M)
        tops += count
        target = os.path.join(args.out, "new", os.path.basename(path))
        write(target, text)
        new_list.append(target)

    if tops != 1 or "ratingen.sv" not in new_text or "ratingen_core.sv" not in new_text:
        fail("the working RTL needs exactly one module ratingen, in ratingen.sv, and ratingen_core.sv")

    # Both tops must agree on their pins, and both cores on their macros
    ports = top_ports(new_text["ratingen.sv"], "ratingen")
    if top_ports(reference["rtl/ratingen.sv"], "ratingen") != ports:
        fail("the pins of ratingen differ from release 1.1")
    mems = memories(new_text["ratingen_core.sv"])
    if memories(reference["rtl/ratingen_core.sv"]) != mems:
        fail("the memory instances of ratingen_core differ from release 1.1")

    write(os.path.join(args.out, "lockstep.sv"), wrapper(ports, mems))
    write(os.path.join(args.out, "reference.f"), "\n".join(reference_list) + "\n")
    write(os.path.join(args.out, "new.f"), "\n".join(new_list) + "\n")
    write(os.path.join(args.out, "design.f"), "\n".join(reference_list + new_list) + "\n")
    print(f"lockstep_wrapper: {len(reference_list)} release files, {len(new_list)} working files, "
          f"{len(ports)} pins, {len(mems)} memories")


if __name__ == "__main__":
    main()
