# Lane 3 drops a symbol's advance while a wrap is tentative
# status: pass
# expect: eco-plan: placed 5 gates on spares

# A small change of lane 3's finder on release 2.0's layout, read from
# registers only. Every functional load of stage1_advanced sees it cleared
# while the lane holds a tentative wrap. The change is a test of the
# planning step and no proposal for the design.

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
settled = gate("settled", "nor2", own, retard)
held = gate("advanced_held", "and2", advanced_buffered, settled)
for path in [f"{inst}/{pin}" for inst, pin in loads_of(advanced)]:
    move(path, held)
    expect(path, advanced & ~(tentative[0] | tentative[1]))
