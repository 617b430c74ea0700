# ----------------------------------------------------------------------
# test_model.py                 Hand-worked checks of the reference model
# ----------------------------------------------------------------------
import sys
import tempfile
import traceback
from pathlib import Path

import kylite_model as model
from gen_cases import CASES, CASES_BUILT, HEADER
from kylite_model import CTRL, NW, NE, SW, SE


def blank_memory():
    return [[0] * model.BEATS for _ in model.QUADRANTS]


def beats_from_pixels(pixels):
    """Quadrant beats from a {(R, C): count} map of module pixels."""
    beats = [[0] * model.BEATS for _ in model.QUADRANTS]
    for quadrant in model.QUADRANTS:
        for word in range(model.BEATS):
            row, group = divmod(word, model.BEATS_PER_ROW)
            for lane in range(model.LANES):
                position = model.module_coord(quadrant, row, 4 * group + lane)
                beats[quadrant][word] |= pixels.get(position, 0) << (8 * lane)
    return beats


def patch(results, quadrant, row, column):
    return results[quadrant].patches[4 * (6 * row + column // 4) + column % 4]


# Module pixels around the centre: NW (23,23) sees NE, SW and, diagonally, SE (23,23)
CORNER = {
    (22, 22): 10, (22, 23): 20, (22, 24): 30,
    (23, 22): 5,  (23, 23): 70, (23, 24): 40,
    (24, 22): 7,  (24, 23): 60, (24, 24): 50,
}


# -- Coordinates and readiness -----------------------------------------------

def test_coordinates():
    assert model.module_coord(NW, 3, 5) == (3, 5)
    assert model.module_coord(NE, 3, 5) == (3, 42)
    assert model.module_coord(SW, 3, 5) == (44, 5)
    assert model.module_coord(SE, 23, 23) == (24, 24)
    assert model.pmt_index(23, 23) == 14
    assert model.pmt_index(24, 24) == 21


def test_ready_beats():
    assert model.ready_beat(0) == 7
    assert model.ready_beat(4) == 11 and model.ready_beat(5) == 11
    assert model.ready_beat(132) == 139 and model.ready_beat(138) == 139
    assert [model.ready_beat(word) for word in (136, 137, 142, 143)] == [143] * 4


# -- Patch arithmetic ----------------------------------------------------------

def test_corner_patch_with_diagonal_neighbour():
    config = model.Config()
    config.gain[14] = 100
    results = model.process_frame(beats_from_pixels(CORNER), blank_memory(), config, True)

    # S = 292, E = 1168, X = 1168 * 100 >> 6 = 1825 > 4 * 32
    centre = patch(results, NW, 23, 23)
    assert centre.pixel_sum == 292
    assert centre.excess == 1825
    assert centre.hit and centre.persistence == 1 and not centre.track
    assert centre.background == 63
    assert results[NW].words[143] >> 48 == 63 | 1 << 10 | 1 << 14

    # SE (23,23) is module (24,24): 70 + 40 + 60 + 50
    assert patch(results, SE, 23, 23).pixel_sum == 220
    assert results[NW].candidates[0].excess == 1825
    assert model.decode_word(model.trigger_word(results, 6)) == {
        'fire': 0, 'frame_valid': 1, 'frame': 2, 'hits': 15, 'persistence': 1,
        'row': 23, 'column': 23, 'excess': 255,
    }


def test_persistence_from_diagonal_neighbour():
    memory = blank_memory()
    memory[SE][143] = model.pack_patch(0, 4, True, False) << 48
    results = model.process_frame(beats_from_pixels(CORNER), memory, model.Config(), False)
    centre = patch(results, NW, 23, 23)
    assert centre.persistence == 5 and centre.track
    assert results[NW].track

    # The same memory after a restart
    results = model.process_frame(beats_from_pixels(CORNER), memory, model.Config(), True)
    assert patch(results, NW, 23, 23).persistence == 1
    assert not any(result.track for result in results)


def test_masked_pixel_across_the_corner():
    memory = blank_memory()
    memory[SE][143] = model.mask_bit(3)
    results = model.process_frame(beats_from_pixels(CORNER), memory, model.Config(), True)
    assert patch(results, NW, 23, 23).pixel_sum == 242
    assert patch(results, NE, 23, 23).pixel_sum == 20 + 30 + 70 + 40 + 60
    masked = patch(results, SE, 23, 23)
    assert masked.pixel_sum == 170 and masked.excess == 680 and not masked.hit
    assert results[SE].words[143] >> 63 == 1


def test_background_update():
    def updated(pixel_sum, background, shift):
        return model.patch_result(pixel_sum, background, 64, 32, False, 0, 5, shift).background

    assert updated(40, 100, 4) == 103
    assert updated(40, 100, 0) == 160
    assert updated(40, 200, 4) == 197
    assert updated(40, 200, 0) == 160
    assert updated(300, 1000, 4) == 1001
    assert updated(300, 1000, 0) == 1023


def test_offset_threshold_and_gain():
    # X = (4 * 40 - 32) * 80 >> 6 = 160: not above 4 * 40, hit above 4 * 39
    assert model.patch_result(40, 32, 80, 40, False, 0, 5, 4).excess == 160
    assert not model.patch_result(40, 32, 80, 40, False, 0, 5, 4).hit
    assert model.patch_result(40, 32, 80, 39, False, 0, 5, 4).hit
    assert model.patch_result(10, 100, 255, 0, False, 0, 5, 4).excess == 0


def test_candidate_order():
    # Every patch around either pixel has X = 240, so word and lane order
    # decide. The first list starts in one word, the second across two.
    scans = (
        ({(2, 2): 60, (2, 10): 60}, 18,
         [(1, 1), (1, 2), (1, 3), (1, 9), (1, 10), (1, 11), (2, 1), (2, 2)]),
        ({(2, 4): 60}, 9,
         [(1, 3), (1, 4), (1, 5), (2, 3), (2, 4), (2, 5), (3, 3), (3, 4)]),
    )
    for pixels, hits, order in scans:
        results = model.process_frame(beats_from_pixels(pixels), blank_memory(), model.Config(), True)
        kept = [(entry.row, entry.column) for entry in results[NW].candidates]
        assert kept == order[:model.CAND_DEPTH]
        assert results[NW].hits == hits

    # Equal excess in NW and SE: NW is the strongest candidate
    pixels = {(2, 2): 60, (45, 45): 60}
    results = model.process_frame(beats_from_pixels(pixels), blank_memory(), model.Config(), True)
    assert results[SE].candidates[0].module == (46, 46)
    fields = model.decode_word(model.trigger_word(results, 0))
    assert (fields['row'], fields['column'], fields['excess']) == (1, 1, 60)


# -- Candidate depth and its registers ---------------------------------------

def test_candidate_depth_from_package():
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / 'trg_pkg.sv'
        path.write_text('package trg_pkg;\n  // CAND_DEPTH = 9\n  localparam int CAND_DEPTH = 3;\nendpackage\n')
        assert model.package_depth(path) == 3
        for body in ('', 'localparam int CAND_DEPTH = 9;', 'localparam int CAND_DEPTH = 0;',
                     'localparam int CAND_DEPTH = 2;\nlocalparam int CAND_DEPTH = 4;',
                     'localparam int CAND_DEPTH = DEPTH;'):
            path.write_text(f'package trg_pkg;\n{body}\nendpackage\n')
            try:
                model.package_depth(path)
            except SystemExit:
                continue
            raise AssertionError(f'package_depth accepts {body!r}')
        try:
            model.package_depth(Path(folder) / 'missing.sv')
        except SystemExit:
            pass
        else:
            raise AssertionError('package_depth accepts a missing file')


def test_unmapped_snapshot_addresses():
    trigger = model.Trigger()
    assert trigger.read(model.ID, 0, 0) == (False, 0x4B5401 << 8 | model.CAND_DEPTH)
    for quadrant in model.QUADRANTS:
        for entry in range(model.CAND_DEPTH, model.MAX_DEPTH):
            assert trigger.read(model.snap_cand(quadrant, entry), 0, 0) == (True, 0)
        for offset in range(4, 0x20, 4):
            assert trigger.read(model.snap_sum(quadrant) + offset, 0, 0) == (True, 0)
    assert model.snapshot_addresses() == {model.SNAP_FRAME} | {
        model.snap_sum(quadrant) for quadrant in model.QUADRANTS} | {
        model.snap_cand(quadrant, entry) for quadrant in model.QUADRANTS
        for entry in range(model.CAND_DEPTH)}


# -- Write-only registers ----------------------------------------------------

def test_write_only_registers_read_zero():
    trigger = model.Trigger()
    for address in (model.STATUS_CLEAR, model.COMMIT, model.STATE_CMD):
        assert trigger.read(address, 0, 0) == (False, 0)

    # Also after each has been written
    assert not trigger.write(10, model.COMMIT, 1)
    assert not trigger.write(11, model.STATUS_CLEAR, 0x300)
    assert not trigger.write(12, model.STATE_CMD, 2)
    for address in (model.STATUS_CLEAR, model.COMMIT, model.STATE_CMD):
        assert trigger.read(address, 100, 200) == (False, 0)


# -- Frames and timing -------------------------------------------------------

def frame_lines(start, cycles, value=16, sof_at=0):
    lines = [(0, 0, 0, (0, 0, 0, 0))] * start
    data = value * 0x01010101
    for index in range(cycles):
        sof = 0xF if index == sof_at else 0
        lines.append((0, 0xF, sof, (data,) * 4))
    return lines


def test_latency_back_to_back_and_with_gaps():
    stim = frame_lines(5, 144) + frame_lines(0, 144)
    outcome = model.Trigger().simulate([(CTRL, 1)], stim, [], [])
    assert [cycle for cycle, _ in outcome.words] == [148 + 23, 292 + 23]

    # Gaps in the last row still give 23, because words 138 to 141 wait
    # behind word 137, which only the last beat makes ready
    stim = frame_lines(5, 138)
    for _ in range(6):
        stim += [(0, 0, 0, (0, 0, 0, 0))] * 10
        stim += [(0, 0xF, 0, (0x10101010,) * 4)]
    outcome = model.Trigger().simulate([(CTRL, 1)], stim, [], [])
    last = len(stim) - 1
    assert outcome.frames[0].entries[137:] == [last + 5 + step for step in range(7)]
    assert outcome.words[0][0] == last + 23


def test_dropped_frame_written_words():
    # 50 beats from cycle 0, then NE misses the beat at cycle 50: A = 52 and
    # word w is written when X(w) + 6 < 52, so words 0 to 34 (X(34) = 45)
    stim = frame_lines(0, 50)
    stim.append((0, 0xD, 0, (0x10101010,) * 4))
    outcome = model.Trigger().simulate([(CTRL, 1)], stim, [], [])
    frame = outcome.frames[0]
    assert not frame.processed and frame.written == list(range(35))
    assert frame.entries[34] == 45 and frame.entries[35] == 46
    assert outcome.words == [(73, 0)]
    for quadrant in model.QUADRANTS:
        assert all(outcome.memory[quadrant][word] for word in range(35))
        assert not any(outcome.memory[quadrant][35:])
    assert outcome.memory[NW][0] == frame.results[NW].words[0]


def test_priming_after_early_sof():
    # Early sof at cycle 60; a start at 60 + 11 is stray, at 60 + 12 it opens
    for delay, opened in ((11, False), (12, True)):
        stim = frame_lines(0, 60) + frame_lines(0, 1)
        stim += [(0, 0, 0, (0, 0, 0, 0))] * (delay - 1) + frame_lines(0, 144)
        outcome = model.Trigger().simulate([(CTRL, 1)], stim, [], [])
        processed = [frame for frame in outcome.frames if frame.processed]
        assert bool(processed) == opened
        assert outcome.words[0] == (60 + 23, 0)
        if opened:
            assert processed[0].fresh and processed[0].number == 1


# -- Generated cases ---------------------------------------------------------

def hex_lines(path, width):
    lines = path.read_text().splitlines()
    assert lines[0] == HEADER and lines[-1] == 'f' * width, path
    assert all(len(line) == width for line in lines[1:]), path
    return lines[1:-1]


def closed_frames(stim):
    """Last-beat cycles of every aligned 144-beat frame at the pins."""
    closes = []
    beats = None
    for cycle, (_, valid, sof, _) in enumerate(stim):
        sof &= valid
        if valid == 0xF and sof == 0xF:
            beats = 1
        elif valid == 0xF and sof == 0 and beats is not None:
            beats += 1
        elif valid:
            beats = None
        if beats == model.BEATS:
            closes.append(cycle)
            beats = None
    return closes


def test_generated_cases():
    folders = [CASES / name for name in sorted(CASES_BUILT)]
    assert len(folders) >= 10
    for folder in folders:
        setup = [(int(line[:3], 16), int(line[3:], 16))
                 for line in hex_lines(folder / 'setup.hex', 11)]
        stim = []
        for line in hex_lines(folder / 'stim.hex', 36):
            data = tuple(int(line[start:start + 8], 16) for start in (28, 20, 12, 4))
            stim.append((int(line[:2], 16), int(line[2], 16), int(line[3], 16), data))
        ops = [(int(line[0], 16), int(line[1:4], 16), int(line[4:], 16))
               for line in hex_lines(folder / 'ops.hex', 12)]
        expect = [(int(line[:8], 16), int(line[8:], 16))
                  for line in hex_lines(folder / 'expect.hex', 16)]

        # Replay of the files alone gives the same words and results
        operations = [model.Operation(kind in (1, 3), address, data) for kind, address, data in ops]
        outcome = model.Trigger().simulate(setup, stim, operations, [0] * len(ops))
        assert outcome.words == expect, folder.name
        for (kind, _, data), (error, value) in zip(ops, outcome.results):
            assert error == (kind in (3, 4)), folder.name
            if kind == 2:
                assert value == data, folder.name

        # One word per frame, in frame order, 23 cycles after a complete frame
        closes = closed_frames(stim)
        for index, (cycle, word) in enumerate(expect):
            assert word >> 28 & 3 == index & 3
            if word >> 30 & 1:
                assert cycle - 23 in closes, (folder.name, cycle)
        assert [cycle for cycle, _ in expect] == sorted({cycle for cycle, _ in expect})
        assert expect[-1][0] < len(stim)


# -- Runner ------------------------------------------------------------------

def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith('test_')]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f'FAIL {test.__name__}')
            traceback.print_exc()
    print(f'{len(tests) - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
