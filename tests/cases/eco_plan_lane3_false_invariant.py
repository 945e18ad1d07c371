# Lane 3 drops a symbol's advance under a false invariant
# status: fail
# expect: eco-plan: FAIL invariant 1 is not inductive on the changed netlist

# The change of eco_plan_lane3_advance_hold.py, assuming that lane 3 never
# holds a tentative retard. That holds at reset but not after a step.

title("Lane 3: drop the advance while a wrap is tentative")
scope("lane[3].u_sync.")
spares("lane3")

advanced = register("stage1_advanced")
tentative = [register("tentative[0]"), register("tentative[1]")]

# Reachable states
invariant(~tentative[1])

# Change
# Each register is read through a spare buffer of its own.
advanced_buffered = gate("advanced_buffered", "buf", advanced)
own = gate("tentative0_buffered", "buf", tentative[0])
retard = gate("tentative1_buffered", "buf", tentative[1])
settled = gate("settled", "nor2", own, retard)
held = gate("advanced_held", "and2", advanced_buffered, settled)
for path in [f"{inst}/{pin}" for inst, pin in loads_of(advanced)]:
    move(path, held)
    expect(path, advanced & ~(tentative[0] | tentative[1]))
