# Lane 3 confirms a tentative wrap on a pulse beside its data slots
# status: fail
# expect: eco-plan: net _05094_ of _29477_ (o21ai_1), a logic cell of drive 0 or 1, has no reach

# On release 2.0's layout, a tentative wrap of lane 3 is settled on the next
# stage-1 symbol that has a pulse in the neighbour slot on the wrap's side
# (after the data slots for an advance, before them for a retard). This is
# the confirming term of S alone, applied to the tentative register only.
# Its functions are proven, but it reads the pulse nets and the tentative
# registers' next states from logic cells of drive 0 and 1, which the net
# rule does not let a change tap. Routed so on release 2.0, they gave 0.26
# to 0.80 ns of slew at one spare buf_4 input 27 to 58 um away, two of them
# over the limit of 0.5 ns.

title("Lane 3: confirm a tentative wrap on a pulse beside the data slots")
scope("lane[3].u_sync.")
spares("lane3")

# Terms of the RTL
symbol = [register(f"stage1_symbol[{bit}]") for bit in range(36)]
slots = [(symbol[3 + 2 * slot], symbol[2 + 2 * slot]) for slot in range(16)]
any_three = any_of(high & low for high, low in slots)
any_two = any_of(high & ~low for high, low in slots)
any_one = any_of(~high & low for high, low in slots)
peak_high = any_three | any_two
peak_low = any_three | (~any_two & any_one)


def greater(high, low):
    return (high & ~peak_high) | (~(high ^ peak_high) & low & ~peak_low)


pulse_before = greater(symbol[1], symbol[0])
pulse_after = greater(symbol[35], symbol[34])
tentative = [register("tentative[0]"), register("tentative[1]")]
extract = register("stage1_extract")
side = mux(tentative[1], pulse_before, tentative[0] & pulse_after)

# Reachable states
# A tentative wrap is 1 (advance) or 3 (retard), never 2.
invariant(tentative[0] | ~tentative[1])

# Nets of the start layout
pulse_before_n = pin("_29337_/Y")
pulse_after_n = pin("_29477_/Y")
expect(pulse_before_n, ~pulse_before)
expect(pulse_after_n, ~pulse_after)

# Change
# Every signal of the start layout is taken through a spare buffer first.
after_buffered = gate("pulse_after_n_buffered", "buf", pulse_after_n)
before_buffered = gate("pulse_before_n_buffered", "buf", pulse_before_n)
own = gate("tentative0_buffered", "buf", tentative[0])
retard = gate("tentative1_buffered", "buf", tentative[1])
extract_buffered = gate("extract_buffered", "buf", extract)
after = gate("pulse_after", "inv", after_buffered)
after_own = gate("after_own_n", "nand2", own, after)
side_n = gate("side_n", "mux2", after_own, before_buffered, retard)
side_gate = gate("side", "nor2", side_n, side_n)
confirm_n = gate("confirm_n", "nand2", extract_buffered, side_gate)
for bit in range(2):
    next_state = pin(f"tentative[{bit}]/D")
    next_buffered = gate(f"next{bit}_buffered", "buf", next_state)
    settled = gate(f"tentative{bit}", "and2", next_buffered, confirm_n)
    move(register_input(f"tentative[{bit}]"), settled)
    expect(register_input(f"tentative[{bit}]"), next_state & ~(extract & side))
