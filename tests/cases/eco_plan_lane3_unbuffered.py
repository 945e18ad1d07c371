# Lane 3 drops a symbol's advance, reading the register unbuffered
# status: fail
# expect: eco-plan: net lane\[3\].u_sync.stage1_advanced of lane\[3\].u_sync.stage1_advanced$_DFF_PN0_ (sdfrtp_1) feeds and2 inputs

# The change of eco_plan_lane3_advance_hold.py with the and2 on the
# register's output. Routed so on release 2.0, register outputs of drive 1
# gave 0.50 to 0.54 ns of slew at a spare nand2_4 or mux2_4 input 79 to
# 95 um away, against a limit of 0.5 ns.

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
own = gate("tentative0_buffered", "buf", tentative[0])
retard = gate("tentative1_buffered", "buf", tentative[1])
settled = gate("settled", "nor2", own, retard)
held = gate("advanced_held", "and2", advanced, settled)
for path in [f"{inst}/{pin}" for inst, pin in loads_of(advanced)]:
    move(path, held)
    expect(path, advanced & ~(tentative[0] | tentative[1]))
