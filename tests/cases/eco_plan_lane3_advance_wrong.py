# Lane 3 drops a symbol's advance on a settled wrap instead
# status: fail
# expect: eco-plan: FAIL miter 1 of 2: _29327_/A differs from its reference

# The change of eco_plan_lane3_advance_hold.py with an or2 where the nor2
# belongs, so the advance is kept only while a wrap is tentative.

title("Lane 3: drop the advance while a wrap is tentative")
scope("lane[3].u_sync.")
spares("lane3")

advanced = register("stage1_advanced")
tentative = [register("tentative[0]"), register("tentative[1]")]

# Reachable states
# A tentative wrap is 1 (advance) or 3 (retard), never 2.
invariant(tentative[0] | ~tentative[1])

# Change
# Each register is read through a spare buffer of its own.
advanced_buffered = gate("advanced_buffered", "buf", advanced)
own = gate("tentative0_buffered", "buf", tentative[0])
retard = gate("tentative1_buffered", "buf", tentative[1])
settled = gate("settled", "or2", own, retard)
held = gate("advanced_held", "and2", advanced_buffered, settled)
for path in [f"{inst}/{pin}" for inst, pin in loads_of(advanced)]:
    move(path, held)
    expect(path, advanced & ~(tentative[0] | tentative[1]))
