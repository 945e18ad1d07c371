# Lane 2 drops a symbol's advance while a wrap is tentative
# status: fail
# expect: eco-plan: gate tentative0_buffered (buf) has no free spare in reach

# The change of eco_plan_lane3_advance_hold.py in lane 2. Its functions are
# proven, but release 2.0's layout has no free buffer within 100 um of lane
# 2's stage1_advanced and tentative registers, all of drive 1, so it cannot
# be placed.

title("Lane 2: drop the advance while a wrap is tentative")
scope("lane[2].u_sync.")
spares("lane2")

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
settled = gate("settled", "nor2", own, retard)
held = gate("advanced_held", "and2", advanced_buffered, settled)
for path in [f"{inst}/{pin}" for inst, pin in loads_of(advanced)]:
    move(path, held)
    expect(path, advanced & ~(tentative[0] | tentative[1]))
