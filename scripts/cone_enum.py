#!/usr/bin/env python3
"""Proof by enumeration of register input cones of two gate netlists.

usage: scripts/cone_enum.py WORK GOLDEN REVISED POINTS [--threads N]

POINTS lists register instances, one a line (the compare points that the
equivalence checker left open). For each, the input cone of its D pin is cut
at the outputs of every register, clock gate and macro and at the ports, in
both netlists, and the two cones are compared with their leaves paired by
name. Points whose cones share leaves are compared together. A group of
cones with at most MAX_INPUTS leaves is simulated on every combination of its
leaf values, 256 at a time, by a C program written for it, so a group that
passes is proved equal for all values of its leaves. Yosys reads the netlists
and writes the cones as an and-inverter graph.

Prints CONES PROVED or CONES FAIL and exits non-zero on a difference, on a
cone that cannot be enumerated (more than MAX_INPUTS leaves, or a leaf that
only one netlist has), and when any step cannot run.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

MAX_INPUTS = 44
LANES = 8                      # leaf values carried in the 256 bits of one vector
CHUNK_BITS = 16                # iterations a worker takes at a time: 2^16


def fail(message):
    print(f"CONES FAIL: {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as out:
        status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd)
    if status != 0:
        tail = open(log).read().splitlines()[-10:]
        print("\n".join("    " + line for line in tail))
        fail(f"{' '.join(command[:2])} ended with status {status} (log {log})")


# ---------------------------------------------------------------------------
# cell library: sequential cells become black boxes, so that their pins are
# the cones' ends

def sequential_stubs(liberty, path):
    text = open(liberty).read()
    cells = []
    for m in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        start = m.end()
        depth = 1
        k = start
        while depth and k < len(text):
            c = text[k]
            if c == "{":
                depth += 1
            elif c == "}":
                depth -= 1
            k += 1
        body = text[start:k]
        if not re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell", body):
            continue
        pins = []
        for p in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            rest = body[p.end():p.end() + 4000]
            d = re.search(r"\bdirection\s*:\s*\"?(input|output|inout)\"?", rest)
            if not d:
                fail(f"pin {p.group(1)} of {m.group(1)} has no direction")
            pins.append((d.group(1), p.group(1)))
        cells.append((m.group(1), pins))
    if not cells:
        fail(f"no sequential cell found in {liberty}")
    with open(path, "w") as out:
        out.write("// black boxes for the sequential cells, written by scripts/cone_enum.py\n")
        for name, pins in cells:
            ports = ", ".join(f"{d} {p}" for d, p in pins)
            out.write(f"(* blackbox *) module {name} ({ports}); endmodule\n")
    return [name for name, _ in cells]


# ---------------------------------------------------------------------------
# and-inverter graph

def read_aag(path, map_path):
    lines = open(path).read().splitlines()
    m, i, l, o, a = map(int, lines[0].split()[1:6])
    if l != 0:
        fail(f"{path} has latches")
    ins = [int(x) for x in lines[1:1 + i]]
    outs = [int(x) for x in lines[1 + i:1 + i + o]]
    ands = {}
    for line in lines[1 + i + o:1 + i + o + a]:
        lhs, r0, r1 = map(int, line.split())
        ands[lhs >> 1] = (r0, r1)
    in_names, out_names = {}, {}
    for line in open(map_path):
        kind, index, bit, name = line.split()
        (in_names if kind == "input" else out_names)[int(index)] = (name, int(bit))
    return ins, outs, ands, in_names, out_names


def cone(ands, roots):
    """AND variables in the cones of the literals, in topological order, and the leaves."""
    order, leaves, seen = [], set(), set()
    for root in roots:
        stack = [(root >> 1, False)]
        while stack:
            v, expanded = stack.pop()
            if v == 0:
                continue
            if expanded:
                order.append(v)
                continue
            if v in seen:
                continue
            seen.add(v)
            if v not in ands:
                leaves.add(v)
                continue
            stack.append((v, True))
            for lit in ands[v]:
                if (lit >> 1) not in seen:
                    stack.append((lit >> 1, False))
    return order, leaves


def c_program(group_name, ands, order, leaves, pairs, threads):
    """C source that simulates the cones on every combination of the leaves."""
    leaves = list(leaves)
    # support of each AND as a bit mask over the leaves
    index = {v: k for k, v in enumerate(leaves)}
    support = {v: 1 << k for v, k in index.items()}
    for v in order:
        r0, r1 = ands[v]
        support[v] = support.get(r0 >> 1, 0) | support.get(r1 >> 1, 0)
    count = [0] * len(leaves)
    for v in order:
        for k in range(len(leaves)):
            if support[v] >> k & 1:
                count[k] += 1
    # The leaves in the most ANDs ride in the vector lanes, which cost
    # nothing. An AND is made again whenever a loop leaf that it depends on
    # changes, so the loop is ordered from the fastest leaf outwards by
    # taking each time the leaf on which the fewest ANDs not yet placed
    # depend.
    ranked = sorted(range(len(leaves)), key=lambda k: (-count[k], k))
    lane_leaves = ranked[:LANES]
    remaining = sorted(ranked[LANES:])
    unplaced = [support[v] for v in order]
    loop_leaves = []
    while remaining:
        best = min(remaining, key=lambda k: (sum(1 for m in unplaced if m >> k & 1), k))
        loop_leaves.append(best)
        remaining.remove(best)
        unplaced = [m for m in unplaced if not m >> best & 1]
    nloop = len(loop_leaves)
    position = {}
    for p, k in enumerate(lane_leaves):
        position[k] = ("lane", p)
    for p, k in enumerate(loop_leaves):
        position[k] = ("loop", p)

    # level of an AND: the fastest-changing loop leaf that it depends on;
    # one with none is computed once
    def level(mask):
        best = nloop
        for k, (kind, p) in position.items():
            if kind == "loop" and mask >> k & 1 and p < best:
                best = p
        return best

    # Values of ANDs above level 0 are kept from one iteration to the next
    # in g[]; those of level 0, which are made again in every iteration,
    # are locals, so that the compiler keeps the short-lived ones in
    # registers.
    levels = {}
    for v in order:
        levels.setdefault(level(support[v]), []).append(v)
    slot = {}
    for k, v in enumerate(leaves):
        slot[v] = f"x[{k}]"
    kept = 0
    for lv in sorted(levels, reverse=True):
        for v in levels[lv]:
            if lv == 0:
                slot[v] = f"t{v}"
            else:
                slot[v] = f"g[{kept}]"
                kept += 1

    def lit(l):
        v = l >> 1
        base = "zero" if v == 0 else slot[v]
        return f"~{base}" if l & 1 else base

    lane_masks = [0xAAAAAAAAAAAAAAAA, 0xCCCCCCCCCCCCCCCC, 0xF0F0F0F0F0F0F0F0,
                  0xFF00FF00FF00FF00, 0xFFFF0000FFFF0000, 0xFFFFFFFF00000000]
    lines = []
    w = lines.append
    w(f"/* written by scripts/cone_enum.py for {group_name} */")
    w("#include <pthread.h>\n#include <stdint.h>\n#include <stdio.h>\n#include <stdlib.h>")
    w("typedef uint64_t vec __attribute__((vector_size(32)));")
    w(f"#define NLOOP {nloop}\n#define NKEPT {max(kept, 1)}\n#define NLEAF {len(leaves)}")
    w(f"#define CHUNK_BITS {min(CHUNK_BITS, nloop)}")
    w("static uint64_t next_chunk = 0, patterns = 0;\nstatic int found = 0;")
    w("static pthread_mutex_t lock = PTHREAD_MUTEX_INITIALIZER;")
    w("static uint64_t cex_iteration; static int cex_lane; static int cex_pair;")
    w("static void *work(void *arg) {\n  (void)arg;")
    w("  vec zero = {0, 0, 0, 0}, ones = ~zero;\n  vec x[NLEAF];")
    w("  vec *g = aligned_alloc(32, sizeof(vec) * NKEPT);\n  if (!g) abort();")
    for k, (kind, p) in sorted(position.items()):
        if kind == "lane":
            if p < 6:
                mask = f"0x{lane_masks[p]:016X}ULL"
                w(f"  x[{k}] = (vec){{{mask}, {mask}, {mask}, {mask}}};")
            elif p == 6:
                w(f"  x[{k}] = (vec){{0, ~0ULL, 0, ~0ULL}};")
            else:
                w(f"  x[{k}] = (vec){{0, 0, ~0ULL, ~0ULL}};")
    w("  for (;;) {")
    w("    uint64_t chunk = __atomic_fetch_add(&next_chunk, 1, __ATOMIC_RELAXED);")
    w("    uint64_t start = chunk << CHUNK_BITS, end = start + (1ULL << CHUNK_BITS);")
    w("    if (start >= (1ULL << NLOOP) || __atomic_load_n(&found, __ATOMIC_RELAXED)) break;")
    w("    for (uint64_t i = start; i < end; i++) {")
    w("      int h = i == start ? 63 : 63 - __builtin_clzll(i ^ (i - 1));")
    for k, (kind, p) in sorted(position.items(), key=lambda t: t[1][1]):
        if kind == "loop":
            w(f"      if (h >= {p}) x[{k}] = (i >> {p}) & 1 ? ones : zero;")
    for lv in sorted(levels, reverse=True):
        if lv == 0:
            continue
        w(f"      if (h >= {lv}) {{")
        for v in levels[lv]:
            r0, r1 = ands[v]
            w(f"        {slot[v]} = {lit(r0)} & {lit(r1)};")
        w("      }")
    for v in levels.get(0, []):
        r0, r1 = ands[v]
        w(f"      vec {slot[v]} = {lit(r0)} & {lit(r1)};")
    w("      vec d[" + str(len(pairs)) + "];")
    for n, (a, b) in enumerate(pairs):
        w(f"      d[{n}] = ({lit(a)}) ^ ({lit(b)});")
    w("      vec any = " + " | ".join(f"d[{n}]" for n in range(len(pairs))) + ";")
    w("      if (any[0] | any[1] | any[2] | any[3]) {")
    w("        pthread_mutex_lock(&lock);")
    w("        if (!found) {")
    w("          found = 1; cex_iteration = i;")
    w("          for (int n = 0; n < " + str(len(pairs)) + " && found == 1; n++)")
    w("            for (int e = 0; e < 4; e++)")
    w("              if (d[n][e]) { cex_pair = n; cex_lane = 64 * e + __builtin_ctzll(d[n][e]); found = 2; break; }")
    w("        }")
    w("        pthread_mutex_unlock(&lock);")
    w("        free(g);\n        return NULL;")
    w("      }")
    w("    }")
    w("    __atomic_fetch_add(&patterns, end - start, __ATOMIC_RELAXED);")
    w("  }")
    w("  free(g);\n  return NULL;\n}")
    w("int main(int argc, char **argv) {")
    w("  int threads = argc > 1 ? atoi(argv[1]) : 1;")
    w("  pthread_t t[256];\n  if (threads < 1 || threads > 256) return 2;")
    w("  for (int k = 0; k < threads; k++) pthread_create(&t[k], NULL, work, NULL);")
    w("  for (int k = 0; k < threads; k++) pthread_join(t[k], NULL);")
    w("  if (found) {")
    w('    printf("DIFFERENCE pair %d iteration %llu lane %d\\n", cex_pair, (unsigned long long)cex_iteration, cex_lane);')
    w("    return 1;\n  }")
    w('  printf("EQUAL iterations %llu of %llu, lanes %d\\n", (unsigned long long)patterns, 1ULL << NLOOP, 256);')
    w("  return patterns == (1ULL << NLOOP) ? 0 : 3;\n}")
    layout = {"lane": [leaves[k] for k in lane_leaves], "loop": [leaves[k] for k in loop_leaves]}
    return "\n".join(lines) + "\n", layout


def evaluate(ands, literal, values):
    """Value of a literal for one assignment of the leaves (dict var -> 0/1)."""
    memo = dict(values)
    memo[0] = 0

    def val(l):
        v = l >> 1
        if v not in memo:
            stack = [v]
            while stack:
                u = stack[-1]
                if u in memo:
                    stack.pop()
                    continue
                r0, r1 = ands[u]
                need = [r >> 1 for r in (r0, r1) if (r >> 1) not in memo]
                if need:
                    stack.extend(need)
                    continue
                memo[u] = (memo[r0 >> 1] ^ (r0 & 1)) & (memo[r1 >> 1] ^ (r1 & 1))
                stack.pop()
        return memo[v] ^ (l & 1)
    return val(literal)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[1])
    parser.add_argument("work")
    parser.add_argument("golden")
    parser.add_argument("revised")
    parser.add_argument("points")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "8")))
    args = parser.parse_args()

    kit = os.environ.get("KIT", "/opt/orfs/flow/platforms/ihp-sg13g2")
    cells = os.path.join(kit, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
    macro = os.path.join(kit, "lib", "RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib")
    for path in (cells, macro, args.golden, args.revised, args.points):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    for tool in ("yosys", "gcc"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    points = [line.split("#")[0].strip() for line in open(args.points)]
    points = [p for p in points if p]
    if not points:
        fail(f"{args.points} names no register")

    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    started = time.time()

    # both netlists, flattened, with the pins of every register, clock gate
    # and macro as ports
    sequential = sequential_stubs(cells, os.path.join(work, "stubs.v"))
    boxes = " ".join(f"t:{name}" for name in sequential) + " t:RM_IHPSG13_1P_256x64_c2_bm_bist"
    readers = []
    for side, netlist in (("gold", args.golden), ("gate", args.revised)):
        with open(os.path.join(work, f"{side}.ys"), "w") as out:
            out.write(f"read_verilog -lib stubs.v\n"
                      f"read_liberty -ignore_miss_func -ignore_redef {cells}\n"
                      f"read_liberty -lib -ignore_redef {macro}\n"
                      f"read_verilog {os.path.abspath(netlist)}\n"
                      f"hierarchy -top aoa\nflatten\nexpose -evert {boxes}\n"
                      f"rename aoa {side}\nwrite_rtlil {side}.il\n")
        readers.append(subprocess.Popen(["yosys", "-q", "-l", f"{side}.log", f"{side}.ys"], cwd=work,
                                        stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT))
    for side, reader in zip(("gold", "gate"), readers):
        if reader.wait() != 0:
            fail(f"Yosys could not read the {side} netlist (log {work}/{side}.log)")

    # the D pins of the points, and nothing else, as outputs of a miter
    # brackets in a name would be read as a set of characters: each matches
    # any one character, and the count of the selection is checked
    selection = " ".join("w:" + re.sub(r"[\[\]]", "?", p) + ".D" for p in points)
    with open(os.path.join(work, "miter.ys"), "w") as out:
        out.write("read_rtlil gold.il\nread_rtlil gate.il\n")
        for side in ("gold", "gate"):
            out.write(f"cd {side}\nselect -set keep {selection}\n"
                      f"select -assert-count {len(points)} @keep\n"
                      f"delete -port o:* @keep %d\ncd ..\n")
        out.write("opt_clean -purge\nmiter -equiv -make_outputs -flatten gold gate miter\n"
                  "hierarchy -top miter\ntechmap\naigmap\nopt_clean\n"
                  "write_aiger -ascii -map miter.map miter.aag\n")
    run(["yosys", "-q", "-l", "miter.log", "miter.ys"], os.path.join(work, "miter.run.log"), cwd=work)

    ins, outs, ands, in_names, out_names = read_aag(os.path.join(work, "miter.aag"),
                                                    os.path.join(work, "miter.map"))
    leaf_name = {ins[k] >> 1: f"{name}[{bit}]" if bit else name for k, (name, bit) in in_names.items()}
    by_name = {}
    for k, (name, bit) in out_names.items():
        by_name[(name, bit)] = outs[k]
    pairs = []
    for p in points:
        key_gold = (f"gold_{p}.D", 0)
        key_gate = (f"gate_{p}.D", 0)
        if key_gold not in by_name or key_gate not in by_name:
            fail(f"the miter has no output for {p}")
        pairs.append((p, by_name[key_gold], by_name[key_gate]))

    # points whose cones share a leaf go together
    cones = []
    for p, a, b in pairs:
        order, leaves = cone(ands, [a, b])
        cones.append((p, a, b, leaves))
    groups = []
    for item in cones:
        merged = [g for g in groups if g["leaves"] & item[3]]
        group = {"points": [item], "leaves": set(item[3])}
        for g in merged:
            group["points"] += g["points"]
            group["leaves"] |= g["leaves"]
            groups.remove(g)
        groups.append(group)

    status = 0
    for n, group in enumerate(groups):
        names = [p for p, _, _, _ in group["points"]]
        leaves = group["leaves"]
        unnamed = [v for v in leaves if v not in leaf_name]
        if unnamed:
            fail(f"group {n}: {len(unnamed)} leaves are not inputs of the miter")
        label = f"group {n} ({len(names)} points, {len(leaves)} leaves)"
        if len(leaves) > MAX_INPUTS:
            print(f"{label}: more than {MAX_INPUTS} leaves, not enumerated")
            status = 1
            continue
        roots = [lit for _, a, b, _ in group["points"] for lit in (a, b)]
        order, _ = cone(ands, roots)
        source, layout = c_program(label, ands, order, leaves,
                                   [(a, b) for _, a, b, _ in group["points"]], args.threads)
        base = os.path.join(work, f"group{n}")
        with open(base + ".c", "w") as out:
            out.write(source)
        with open(base + ".txt", "w") as out:
            out.write("# points\n" + "\n".join(names) + "\n# leaves in vector lanes, lane bit 0 first\n" +
                      "\n".join(leaf_name[v] for v in layout["lane"]) +
                      "\n# leaves in the loop, fastest first\n" +
                      "\n".join(leaf_name[v] for v in layout["loop"]) + "\n")
        run(["gcc", "-O2", "-mavx2", "-pthread", "-o", base, base + ".c"], base + ".cc.log")
        t0 = time.time()
        result = subprocess.run([base, str(args.threads)], capture_output=True, text=True)
        seconds = time.time() - t0
        text = result.stdout.strip()
        if result.returncode == 0 and text.startswith("EQUAL"):
            print(f"{label}: equal on all 2^{len(leaves)} leaf values, {len(order)} gates, "
                  f"{seconds:.0f} s: {', '.join(names)}")
            continue
        status = 1
        m = re.match(r"DIFFERENCE pair (\d+) iteration (\d+) lane (\d+)", text)
        if result.returncode == 1 and m:
            pair, iteration, lane = map(int, m.groups())
            values = {}
            for p, v in enumerate(layout["lane"]):
                values[v] = lane >> p & 1
            for p, v in enumerate(layout["loop"]):
                values[v] = iteration >> p & 1
            point, a, b, _ = group["points"][pair]
            ga, gb = evaluate(ands, a, values), evaluate(ands, b, values)
            ones = sorted(leaf_name[v] for v in leaves if values[v])
            print(f"{label}: {point} differs: golden {ga}, revised {gb}, with the leaves at 1: "
                  f"{', '.join(ones) if ones else 'none'}")
            if ga == gb:
                print(f"{label}: the difference does not show in the graph's own evaluation")
        else:
            print(f"{label}: the enumeration ended with status {result.returncode}: {text[:200]}")
    if status:
        fail(f"see above ({time.time() - started:.0f} s)")
    print(f"CONES PROVED: {len(points)} points in {len(groups)} groups, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
