import pytest

from model import IbadanCfr, Branch, CoefSet, Switch, UNITY_GAIN, location, round_away
from model import registers as reg

ZERO_TAPS = ((0, 0),) * 7
READY = reg.BRIDGE_READY
ERROR = reg.BRIDGE_ERROR
FULL_BUT_ERROR = 0xFFFFFFFF & ~ERROR


def taps_with(**values):
    taps = list(ZERO_TAPS)
    for name, value in values.items():
        taps[int(name[1:]) - 2] = value
    return tuple(taps)


def enabled_branch(coef, gain=UNITY_GAIN, set_number=1, taps=6):
    branch = Branch(taps)
    branch.commit(Switch(set_number, gain, True, coef))
    return branch


def run(branch, samples):
    return [branch.step(i, q, sym) for i, q, sym in samples]


def test_worked_case_first_and_second_tap():
    coef = CoefSet(threshold=10000, scale=3, first_shift=1, first_negative=False,
                   taps=taps_with(h2=(256, 0)))
    branch = enabled_branch(coef)
    first, second, third = run(branch, [(11003, 0, True), (2000, 0, False), (3000, 0, False)])

    assert (first.out_i, first.code_i, first.clip_i) == (10000, 125, True)
    # h1 e = 1/2 x 125 x 8 LSB
    assert (second.out_i, second.code_i) == (2000 - 500, 0)
    # h2 e = 0.5 x 125 x 8 LSB, so v = gx - 500
    assert (third.out_i, third.code_i, third.clip_i) == (3000 - 500, 0, False)
    assert (third.out_q, third.code_q) == (0, 0)


def test_threshold_lowered_at_marked_sample():
    old = CoefSet(threshold=20000, scale=2, first_shift=1, first_negative=False)
    new = CoefSet(threshold=12000, scale=2, first_shift=1, first_negative=False)
    branch = enabled_branch(old)
    before = run(branch, [(15000, 0, True), (15000, 0, False)])
    assert [s.out_i for s in before] == [15000, 15000]

    branch.commit(Switch(2, UNITY_GAIN, True, new))
    switched = branch.step(15000, 0, True)
    assert (switched.out_i, switched.code_i, switched.clip_i) == (12000, 127, True)
    assert switched.set_number == 2


def test_threshold_raised_at_marked_sample():
    old = CoefSet(threshold=12000, scale=2, first_shift=1, first_negative=False)
    new = CoefSet(threshold=20000, scale=2, first_shift=1, first_negative=False)
    branch = enabled_branch(old)
    assert [s.out_i for s in run(branch, [(100, 0, True), (13000, 0, False)])] == [100, 12000]
    # code 127 at scale 2, halved by the first tap
    assert branch.step(100, 0, False).out_i == 100 - 127 * 4 // 2
    branch.commit(Switch(2, UNITY_GAIN, True, new))
    switched = branch.step(15000, 0, True)
    assert (switched.out_i, switched.code_i, switched.clip_i) == (15000, 0, False)


def test_first_enable_clips_marked_sample():
    coef = CoefSet(threshold=12000, scale=2, first_shift=1, first_negative=False)
    branch = Branch()
    assert branch.step(15000, 0, False).out_i == 15000
    branch.commit(Switch(1, UNITY_GAIN, True, coef))
    assert branch.step(15000, 0, False).out_i == 15000
    switched = branch.step(15000, 0, True)
    assert (switched.out_i, switched.code_i, switched.enabled) == (12000, 127, True)


def test_gain_set_and_enable_change_on_one_sample():
    coef = CoefSet(threshold=30000, scale=0, first_shift=0, first_negative=False)
    branch = Branch()
    branch.commit(Switch(5, 0x200, True, coef))
    unmarked = branch.step(1000, -1000, False)
    marked = branch.step(1000, -1000, True)
    assert (unmarked.out_i, unmarked.set_number, unmarked.enabled) == (1000, 0, False)
    assert (marked.out_i, marked.out_q, marked.set_number, marked.enabled) == (500, -500, 5, True)


def test_rounding_ties_away_from_zero():
    assert [round_away(value, 1) for value in (1, -1, 3, -3, 2, -2)] == [1, -1, 2, -2, 1, -1]
    branch = Branch()
    branch.commit(Switch(0, 0x200, False, CoefSet(0, 0, 0, False)))
    outputs = run(branch, [(3, -3, True), (5, -5, False), (1, -1, False), (4, -4, False)])
    assert [(s.out_i, s.out_q) for s in outputs] == [(2, -2), (3, -3), (1, -1), (2, -2)]


def test_disabled_output_saturates():
    branch = Branch()
    branch.commit(Switch(0, 0xFFF, False, CoefSet(0, 0, 0, False)))
    outputs = run(branch, [(32767, -32768, True), (8, -9, False)])
    assert [(s.out_i, s.out_q) for s in outputs] == [(32767, -32768), (32, -36)]
    assert all(s.code_i == 0 and not s.clip_i for s in outputs)


def test_error_code_floor_and_saturation():
    coef = CoefSet(threshold=1000, scale=0, first_shift=3, first_negative=False)
    branch = enabled_branch(coef, gain=0x401)
    # 1000 x 0x401 lies 1000 units of 2^-10 LSB past the threshold
    small_negative = branch.step(-1000, 1000, True)
    assert (small_negative.code_i, small_negative.code_q) == (-1, 0)
    assert small_negative.clip_i and small_negative.clip_q

    branch = enabled_branch(coef)
    large = branch.step(30000, -30000, True)
    assert (large.out_i, large.out_q, large.code_i, large.code_q) == (1000, -1000, 127, -128)


def test_bubble_leaves_state_unchanged():
    coef = CoefSet(threshold=2000, scale=1, first_shift=1, first_negative=True,
                   taps=taps_with(h2=(-200, 100), h3=(90, -40), h4=(33, 7)))
    samples = [(3000 * (-1) ** n + 97 * n, 2500 - 211 * n, n == 0) for n in range(12)]

    dense = IbadanCfr()
    sparse = IbadanCfr()
    for block in (dense, sparse):
        for word, value in enumerate(coef.words()):
            block.write(reg.coef_address(3, word), value)
        block.write(reg.branch_register(0, reg.CTRL), 1)
        block.write(reg.branch_register(0, reg.SET), 3)
        block.write(reg.branch_register(0, reg.COMMIT), 1)

    dense_out = [dense.step([sample, None])[0] for sample in samples]
    sparse_out = []
    for sample in samples:
        for _ in range(2):
            assert sparse.step([None, None]) == [None, None]
        sparse_out.append(sparse.step([sample, None])[0])
    assert any(output.clip_i for output in dense_out)
    assert sparse_out == dense_out


def test_tap_product_uses_set_after_error_with_old_scale():
    old = CoefSet(threshold=1000, scale=2, first_shift=3, first_negative=False,
                  taps=taps_with(h2=(128, 0)))
    new = CoefSet(threshold=1000, scale=0, first_shift=3, first_negative=False,
                  taps=taps_with(h2=(-256, 0)))
    branch = enabled_branch(old)
    clipped = branch.step(1400, 0, True)
    assert clipped.code_i == 100
    branch.commit(Switch(2, UNITY_GAIN, True, new))
    # h1 of the new set on e(0) = 100 x 4 LSB
    assert branch.step(0, 0, True).out_i == -50
    # e(0) meets h2 = -0.5 of the set in force at sample 1, at the scale of sample 0
    assert branch.step(0, 0, False).out_i == 200


def test_disable_clears_filter_state():
    coef = CoefSet(threshold=1000, scale=0, first_shift=0, first_negative=False,
                   taps=taps_with(h2=(256, 0), h3=(256, 0)))
    branch = enabled_branch(coef)
    assert branch.step(1100, 0, True).code_i == 100
    branch.commit(Switch(1, UNITY_GAIN, False, coef))
    assert branch.step(500, 0, True).out_i == 500
    branch.commit(Switch(1, UNITY_GAIN, True, coef))
    resumed = run(branch, [(500, 0, True), (500, 0, False)])
    assert [s.out_i for s in resumed] == [500, 500]


def test_delay_counts_valid_samples_and_starts_from_zero():
    branch = Branch()
    branch.delay = 2
    outputs = run(branch, [(n + 1, -(n + 1), n == 0) for n in range(5)])
    assert [(s.out_i, s.out_q, s.sym) for s in outputs] == [
        (0, 0, True), (0, 0, False), (1, -1, False), (2, -2, False), (3, -3, False)]
    branch.delay = 4
    assert branch.step(6, -6, False).out_i == 2
    branch.delay = 0
    assert branch.step(7, -7, False).out_i == 7


def test_coefficient_word_layout():
    coef = CoefSet(threshold=0x5A5A, scale=5, first_shift=2, first_negative=True,
                   taps=taps_with(h2=(-512, 511), h8=(1, -1)))
    words = coef.words()
    assert words[0] == 0x5A5A | 5 << 15 | 2 << 18 | 1 << 20
    assert words[1] == 0x200 | 0x1FF << 10
    assert words[7] == 0x001 | 0x3FF << 10
    assert CoefSet.from_words([word | 0xFE00000 for word in words]) == coef
    assert [location(3, word) for word in (0, 3, 4, 7)] == [(0, 12), (0, 15), (1, 12), (1, 15)]


def test_registers_and_status():
    block = IbadanCfr(taps=5)
    assert block.read(reg.ID) == (0x43465235, 0)
    assert block.read(reg.branch_register(1, reg.GAIN)) == (0x400, 0)
    assert block.read(0x0120) == (0, 1)
    assert block.write(0x1200, 5) == 1

    coef = CoefSet(threshold=3000, scale=1, first_shift=1, first_negative=False)
    for word, value in enumerate(coef.words()):
        block.write(reg.coef_address(7, word), value | 0xF0000000)
    assert block.read(reg.coef_address(7, 0)) == (coef.words()[0], 0)
    block.write(reg.branch_register(1, reg.CTRL), 1)
    block.write(reg.branch_register(1, reg.GAIN), 0x1234)
    block.write(reg.branch_register(1, reg.SET), 7)
    block.write(reg.branch_register(1, reg.COMMIT), 1)
    status = reg.branch_register(1, reg.STATUS)
    assert block.read(status) == (0b0011 | 0x400 << 8, 0)
    assert block.read(reg.branch_register(1, reg.COMMIT)) == (0, 0)

    block.step([None, (10, 0, False)])
    assert block.read(status)[0] & 0x3 == 0x3
    block.step([None, (10, 0, True)])
    assert block.read(status) == (0b1100 | 7 << 4 | 0x234 << 8, 0)


def test_snapshot_marked_capture_and_refused_reads():
    block = IbadanCfr()
    snap = reg.branch_register(0, reg.SNAP)
    assert block.write(snap, 0b11) == 0
    assert block.read(snap) == (0b1001, 0)
    assert block.read(reg.snap_address(0, 0)) == (0, 1)

    block.step([(-2, 3, False), None])
    block.step([(4, -5, True), None])
    assert block.read(snap) == (0b1010, 0)
    assert block.write(snap, 0b01) == 1
    assert block.read(reg.snap_address(0, 0, high=True)) == (0, 1)

    for n in range(511):
        block.step([(n, 0, False), None])
    assert block.read(snap) == (0b1100, 0)
    assert block.read(reg.snap_address(0, 0)) == (0xFFFB0004, 0)
    assert block.read(reg.snap_address(0, 0, high=True)) == (1 << 16, 0)
    assert block.read(reg.snap_address(0, 511)) == (510, 0)


def test_dsp_reset_keeps_coefficients_only():
    block = IbadanCfr()
    block.write(reg.coef_address(2, 5), 0x1234567)
    block.write(reg.branch_register(0, reg.DELAY), 9)
    block.write(reg.branch_register(0, reg.GAIN), 0x333)
    block.dsp_reset()
    assert block.read(reg.coef_address(2, 5)) == (0x1234567, 0)
    assert block.read(reg.branch_register(0, reg.DELAY)) == (0, 0)
    assert block.read(reg.branch_register(0, reg.GAIN)) == (0x400, 0)


def test_unwritten_coefficient_word_is_refused():
    with pytest.raises(ValueError):
        IbadanCfr().read(reg.coef_address(0, 0))


def refuse_unmapped_read(block):
    return block.read(0x0008)[1]


def refuse_unmapped_write(block):
    return block.write(0x1200, 5)


def refuse_busy_snapshot_read(block):
    assert block.write(reg.branch_register(1, reg.SNAP), 0b11) == 0
    return block.read(reg.snap_address(1, 7, high=True))[1]


def refuse_arm_while_armed(block):
    snap = reg.branch_register(0, reg.SNAP)
    assert block.write(snap, 1) == 0
    assert block.read(reg.BRIDGE) == (READY, 0)
    return block.write(snap, 1)


def refuse_in_dsp_reset(block):
    block.dsp_reset(hold=True)
    assert block.read(reg.BRIDGE) == (0, 0)
    pslverr = block.write(reg.branch_register(0, reg.GAIN), 0x123)
    block.dsp_release()
    assert block.read(reg.branch_register(0, reg.GAIN)) == (0x400, 0)
    return pslverr


@pytest.mark.parametrize("refuse", [refuse_unmapped_read, refuse_unmapped_write,
                                    refuse_busy_snapshot_read, refuse_arm_while_armed,
                                    refuse_in_dsp_reset])
def test_bridge_error_set_by_a_refused_transfer(refuse):
    block = IbadanCfr()
    assert block.read(reg.BRIDGE) == (READY, 0)
    assert refuse(block) == 1
    assert block.read(reg.BRIDGE) == (READY | ERROR, 0)


def test_bridge_error_held_until_a_write_of_one():
    block = IbadanCfr()
    assert block.read(0x0008) == (0, 1)

    # held across other transfers, writes of bit 1 elsewhere among them
    block.write(reg.ID, ERROR)
    block.write(reg.branch_register(0, reg.STATUS), ERROR)
    block.write(reg.branch_register(0, reg.GAIN), 0x402)
    assert block.read(reg.branch_register(0, reg.GAIN)) == (0x402, 0)
    assert block.read(reg.BRIDGE) == (READY | ERROR, 0)
    assert block.read(reg.BRIDGE) == (READY | ERROR, 0)

    assert block.write(reg.BRIDGE, FULL_BUT_ERROR) == 0
    assert block.read(reg.BRIDGE) == (READY | ERROR, 0)
    assert block.write(reg.BRIDGE, ERROR) == 0
    assert block.read(reg.BRIDGE) == (READY, 0)
    assert block.write(reg.BRIDGE, ERROR) == 0
    assert block.read(reg.BRIDGE) == (READY, 0)


def test_bridge_error_cleared_by_apb_reset_and_kept_by_dsp_reset():
    block = IbadanCfr()
    block.write(reg.branch_register(1, reg.DELAY), 5)
    assert block.write(0x0300, 1) == 1
    block.apb_reset()
    assert block.read(reg.BRIDGE) == (READY, 0)
    assert block.read(reg.branch_register(1, reg.DELAY)) == (5, 0)

    assert block.write(0x0300, 1) == 1
    block.dsp_reset()
    assert block.read(reg.BRIDGE) == (READY | ERROR, 0)
    assert block.read(reg.branch_register(1, reg.DELAY)) == (0, 0)
