# Lemma R1 of mutant 104 and the lemmas under it, one task each. A task assumes only the
# guarantees of tasks listed before it (and of the lemmas named in mutant_104_read.sv), so the
# chain closes. Run a task as: sby -f -j 4 mutant_104_read.sby TASK
--pycode-begin--
release = ["walk_assume", "pipe_assert", "take_assume", "order_assume"]
lemmas = {}

def lemma(name, assumes, asserts, cuts="gate_ready", depth=1, top="mutant_104_read", check=None, mode="prove"):
    lemmas[name] = dict(assumes=assumes, asserts=asserts, cuts=cuts, depth=depth, top=top, check=check, mode=mode)

# Walker, lanes and frame position
lemma("walk", [], ["walk_assert"], cuts="gate_ready current_needed request_view", depth=2)

# Sequencer pipeline of stream 0, on the sequencer alone
steps = ["frame", "one", "two", "three", "five"]
for index, step in enumerate(steps):
    lemma("seq_" + step, [s + "_assert" for s in steps[:index]], [step + "_assert"], cuts="", top="mutant_104_read_seq")

# Base v coordinate of ring-0 pixels and their requests
lemma("coord", ["walk_assume"], ["coord_assert"])
lemma("row", ["walk_assume", "pipe_assert"], ["row_assert"])
lemma("need", [], ["need_assert"])
lemma("sent", [], ["sent_assert"])
for lane in range(3):
    for entry in range(6):
        lemma(f"entry_{lane}_{entry}", ["walk_assume", "coord_assert"], ["one_entry_assert"], check=(lane, entry))
for lane in range(3):
    lemma(f"entry_current_{lane}", ["walk_assume", "queue_coord_assert"], ["one_coord_current_assert"], check=(lane, 0))
lemma("bank", ["walk_assume", "entry_assert", "need_assert"], ["bank_assert"])
lemma("monotone", ["walk_assume"], ["monotone_assert"])

# Slot 1 of stream 0 from the compare to the request register
lemma("compare", release, ["compare_assert"])
lemma("seq_now", release + ["monotone_assert", "compare_assert"], ["seq_now_assert"])
lemma("seq_next", release + ["monotone_assert", "compare_assert"], ["seq_next_assert"])
lemma("sel_now", release + ["monotone_assert", "seq_ready_assert", "row_assert"], ["sel_now_assert"])
lemma("sel_after", release + ["monotone_assert", "seq_ready_assert", "row_assert"], ["sel_after_assert"])
lemma("gate", release + ["monotone_assert", "sel_ready_assert", "row_assert"], ["gate_assert"], cuts="")
for lane in range(3):
    for entry in range(6):
        lemma(f"queue_{lane}_{entry}", release + ["monotone_assert", "gate_assert", "coord_assert", "entry_assert"],
              ["one_queue_assert"], cuts="", check=(lane, entry))
for lane in range(3):
    lemma(f"current_{lane}", release + ["monotone_assert", "queue_assert", "entry_assert"], ["one_current_assert"],
          cuts="", check=(lane, 0))
for lane in range(3):
    lemma(f"request_{lane}", release + ["monotone_assert", "current_assert", "entry_assert"], ["one_request_assert"],
          cuts="", check=(lane, 0))
lemma("r1", ["request_assert", "bank_assert", "sent_assert"], ["guarantee_ok"])

# Short frame: a read reaches bank 1, and with the release row one row late R1 fails.
lemma("reach", ["scene_assume"] + release, ["no_bank_request"], cuts="", depth=40, mode="bmc")
lemma("bad", ["scene_assume", "walk_assume", "pipe_assert", "take_assume", "order_late_assume"], ["guarantee_ok"],
      cuts="", depth=40, mode="bmc")

output("[tasks]")
for name in lemmas:
    output(name)

if task in lemmas:
    item = lemmas[task]
    output("[options]")
    output("mode " + item["mode"])
    output(f"depth {item['depth']}")
    output("[engines]")
    output("abc bmc3" if item["mode"] == "bmc" else "smtbmc yices")
    output("[script]")
    check = f"-G CHECK_LANE={item['check'][0]} -G CHECK_ENTRY={item['check'][1]} " if item["check"] else ""
    output("read_slang --ignore-assertions " + check + "fse_pkg.sv fse_level_sel_square.sv fse_level_sel_coord.sv "
           "fse_level_sel_issue.sv fse_level_sel.sv fse_frame_seq.sv mutant_104_read.sv --top " + item["top"])
    output("prep -top " + item["top"])
    if item["top"] == "mutant_104_read":
        output("cutpoint w:*u_level_sel.radius_sq w:*u_level_sel.blend w:*u_level_sel.release_y")
        output("cutpoint w:*u_base_u.texel w:*u_base_u.frac w:*u_base_u.step")
        output("cutpoint w:*u_coarse_u.texel w:*u_coarse_u.frac w:*u_coarse_u.step")
        output("cutpoint w:*u_coarse_v.texel w:*u_coarse_v.frac w:*u_coarse_v.step")
        output("cutpoint w:*u_issue.current_hit w:*u_issue.unreferenced w:*u_issue.outstanding w:*u_issue.other_bank_busy")
        for cut in item["cuts"].split():
            output(("cutpoint w:*u_level_sel." if cut == "gate_ready" else "cutpoint w:*u_issue.") + cut)
        output("memory_map")
        output("opt -full")
        output("opt_clean")
        output("add -assume frame_assume")
    else:
        output("add -assume walk_assume")
    for name in item["assumes"]:
        output("add -assume " + name)
    for name in item["asserts"]:
        output("add -assert " + name)
    output("[files]")
    for name in ["fse_pkg.sv", "fse_level_sel_square.sv", "fse_level_sel_coord.sv", "fse_level_sel_issue.sv",
                 "fse_level_sel.sv", "fse_frame_seq.sv", "mutant_104_read.sv", "mutant_104_read_pipe.svh"]:
        output(name)
--pycode-end--
