import concurrent.futures
import pathlib
import re
import subprocess
import sys

EARLY_FREE = """
      if part_group[{p}] = quad_first_group[part_quad({p})] & freed = part_group[{p}]
         & !last_of_quad({p}) & part_group[{p} + 1] != part_group[{p}] then
        undefine queue[freed % QUEUE];
        freed := freed + 1;
      end;"""

# restart from the first part of the group (or quad) that holds the missed part
RESTART = """
    while rewind_part > 0 & {same} do
      rewind_part := rewind_part - 1;
    end;
    retire := rewind_part;"""

# keep one scenario's start state, the thrash one or the one with three lines in a set
THRASH_ONLY = ("ruleset s : scen_t do\n  startstate", "ruleset s : 1..1 do\n  startstate")
THREE_LINES_ONLY = ("ruleset s : scen_t do\n  startstate", "ruleset s : 2..2 do\n  startstate")

MUTANTS = [
    ("messages", "non-head part requests a fill",
     [("          if !hit & e.head then\n", "          if !hit then\n")],
     "second fill request in one bank"),
    ("messages", "quad's first entry freed with its first group",
     [("      retire := retire + 1;\n",
       "      retire := retire + 1;" + EARLY_FREE.format(p="p") + "\n")],
     "first entry of the quad"),
    ("messages", "fill written into way 0 whatever the victim",
     [("        w := bank[b].fill_way;\n", "        w := 0;\n")],
     "fill into a valid way"),
    ("messages", "fill beats sent to every bank",
     [("      for k : bank_t do entry[t].banks[k] := k = b; end;\n",
       "      for k : bank_t do entry[t].banks[k] := true; end;\n")],
     "bank asked twice for one line"),
    ("messages", "request merged after its first beat",
     [(" & entry[u].line = l & entry[u].arrived = 0 then", " & entry[u].line = l then")],
     "fill beats mixed in one way"),
    ("messages", "parts after a miss are kept",
     [("  if p != retire then\n", "  if p < retire then\n"),
      ("      retire := retire + 1;\n", "      retire := p + 1;\n")],
     "second rewind before the first was taken"),
    ("messages", "full skid buffer ignored",
     [("    if missed | (last_of_quad(p) & skids = SKID) then\n", "    if missed then\n")],
     "result lost in a full skid buffer"),
    ("messages", "credit returned when the beat arrives",
     [("\n  fills := fills - 1;\n  return_credit();\n", "\n  fills := fills - 1;\n"),
      ("    fills := fills + 1;\n", "    fills := fills + 1;\n    return_credit();\n")],
     "credits conserved"),
    ("messages", "scheduler replays without waiting for fills",
     [("  waiting & !any_fill_busy()\n", "  waiting\n")],
     "second fill request in one bank"),
    ("messages", "rewind to the first part of the group",
     [("      rewind_part := p;\n",
       "      rewind_part := p;" + RESTART.format(same="part_group[rewind_part - 1] = part_group[p]") + "\n"),
      THREE_LINES_ONLY],
     "liveness"),
    ("messages", "rewind to the first part of the quad",
     [("      rewind_part := p;\n",
       "      rewind_part := p;" + RESTART.format(same="part_quad(rewind_part - 1) = part_quad(p)") + "\n"),
      THRASH_ONLY],
     "liveness"),
    ("messages", "beats on the wire survive the core reset",
     [("==>\nbegin\n  resets_left := 0;\n  reset_core();\nend;\n",
       "==>\nvar kept : array [0..WIRE-1] of beatmsg_t; count : 0..WIRE;\n"
       "begin\n  kept := wire;\n  count := wires;\n  resets_left := 0;\n  reset_core();\n"
       "  wire := kept;\n  wires := count;\nend;\n"),
      ("invariant \"no beat dropped\"\n  dropped = 0;\n", ""),
      ("invariant \"credits conserved\"\n  mem_credits + owed + wires + fills = FILL_SLOTS;\n", "")],
     "credit overflow"),
    ("messages", "tap queue shorter than a quad",
     [("  QUEUE : 3;\n", "  QUEUE : 2;\n")],
     "deadlock"),
    ("replay", "non-head part requests a fill",
     [("  if !hit & head then\n", "  if !hit then\n")],
     "second fill request in one bank"),
    ("replay", "quad's first entry freed with its first group",
     [("  retire := retire + 1;\n",
       "  retire := retire + 1;" + EARLY_FREE.format(p="e.part") + "\n")],
     "first entry of the quad"),
    ("replay", "fill beats sent to every bank",
     [("        for k : bank_t do entry[t].banks[k] := k = b; end;\n",
       "        for k : bank_t do entry[t].banks[k] := true; end;\n")],
     "fill beat for a bank that did not ask"),
    ("replay", "full skid buffer ignored",
     [("  if e.missed | (last_of_quad(e.part) & skid_full) then\n", "  if e.missed then\n")],
     "result lost in a full skid buffer"),
    ("replay", "scheduler replays without waiting for fills",
     [("      if !was_busy then sched := REREAD; end;\n", "      sched := REREAD;\n")],
     "second fill request in one bank"),
    ("replay", "rewind to the first part of the group",
     [("    rewind_part := e.part;\n",
       "    rewind_part := e.part;" + RESTART.format(same="part_group[rewind_part - 1] = part_group[e.part]") + "\n"),
      THREE_LINES_ONLY],
     "liveness"),
    ("replay", "rewind to the first part of the quad",
     [("    rewind_part := e.part;\n",
       "    rewind_part := e.part;" + RESTART.format(same="part_quad(rewind_part - 1) = part_quad(e.part)") + "\n"),
      THRASH_ONLY],
     "liveness"),
    ("replay", "tap queue shorter than a quad",
     [("  QUEUE : 3;\n", "  QUEUE : 2;\n")],
     "deadlock"),
]


# seed one bug into a copy of the model and expect its error
def run(index, mutant, source, build):
    model, title, edits, expected = mutant
    text = (source / f"{model}.m").read_text()
    for old, new in edits:
        if text.count(old) != 1:
            return False, f"{model}: {title}: edit does not apply once: {old.strip()!r}"
        text = text.replace(old, new)
    name = f"mutant{index:02d}"
    (build / f"{name}.m").write_text(text)
    subprocess.run(["rumur", "--quiet", "--threads", "4", "--pack-state", "off",
                    "--deadlock-detection", "stuttering",
                    "--output", str(build / f"{name}.c"), str(build / f"{name}.m")], check=True)
    subprocess.run(["cc", "-O2", "-mcx16", "-o", str(build / name), str(build / f"{name}.c"),
                    "-lpthread"], check=True)
    result = subprocess.run([str(build / name)], capture_output=True, text=True)
    log = result.stdout + result.stderr
    (build / f"{name}.log").write_text(log)
    steps = log.count(" fired.")
    match = (re.search(r"error trace for the error:\s*\n\s*(.*)", log)
             or re.search(r"(liveness property .* violated)", log))
    found = match.group(1).strip() if match else "no error"
    ok = result.returncode != 0 and expected in found
    return ok, f"{model}: {title}: {found} ({steps} steps, {name}.log)"


def main():
    source = pathlib.Path(sys.argv[1])
    build = pathlib.Path(sys.argv[2])
    build.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        jobs = [pool.submit(run, i, m, source, build) for i, m in enumerate(MUTANTS)]
        results = [job.result() for job in jobs]
    failures = 0
    for ok, line in results:
        print(("caught: " if ok else "MISSED: ") + line)
        failures += not ok
    print(f"mutants: {len(results) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
