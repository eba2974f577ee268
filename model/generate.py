import collections
import dataclasses
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import aln_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
Rectangle = model.Rectangle


# LAYOUT PIECES
def logic(random_source, left, top, right, bottom, count):
    """Random wires, contacts and cell bodies inside a box."""
    shapes = []
    for _ in range(count):
        draw = random_source.random()
        if draw < 0.4:
            width, height = random_source.randint(8, 60), random_source.randint(2, 4)
        elif draw < 0.7:
            width, height = random_source.randint(2, 4), random_source.randint(6, 30)
        elif draw < 0.85:
            width, height = random_source.randint(3, 6), random_source.randint(3, 6)
        else:
            width, height = random_source.randint(6, 20), random_source.randint(6, 16)
        x = random_source.randint(left, right - width + 1)
        y = random_source.randint(top, bottom - height + 1)
        shapes.append(Rectangle(x, y, x + width - 1, y + height - 1))
    return shapes


def repeated(shapes, xpitch=0, xcount=1, ypitch=0, ycount=1):
    return [dataclasses.replace(shape, xpitch=xpitch, xcount=xcount, ypitch=ypitch, ycount=ycount)
            for shape in shapes]


def band(shapes, top, bottom):
    """Shapes clipped to rows top..bottom and moved up to row 0."""
    clipped = []
    for shape in shapes:
        first, last = max(shape.y0, top), min(shape.y1, bottom)
        if first <= last:
            clipped.append(Rectangle(shape.x0, first - top, shape.x1, last - top))
    return clipped


def square_array(x, y, columns, rows, xpitch=3, ypitch=3):
    return [Rectangle(x, y, x + 1, y + 1, xpitch, columns, ypitch, rows)]


def contact_array(top=10, rows=30):
    return [Rectangle(2, top, 5, top + 3, 8, 64, 8, rows)]


def grating(top, bottom):
    return [Rectangle(1, top, 2, bottom, 4, 128, 0, 1)]


def keypoints_of(shapes, threshold=model.THRESHOLD_DEFAULT):
    return model.field_keypoints(model.binarize(model.render(shapes), threshold))


# DESIGN LAYOUT
@dataclasses.dataclass
class Layout:
    cell: list                    # one 64 px standard cell
    lower: list                   # irregular logic below the cell row
    shapes: list


def design_layout():
    random_source = random.Random(11)
    cell = logic(random_source, 1, 2, 62, 40, 7)
    lower = logic(random_source, 0, 50, 511, 255, 170)
    return Layout(cell=cell, lower=lower, shapes=repeated(cell, 64, 8) + lower)


def layout_table(shapes, seed, threshold=model.THRESHOLD_DEFAULT):
    """Entries of the layout's own pairs in pass order, first two per bucket."""
    random_source = random.Random(seed)
    builder = model.TableBuilder()
    for pair in model.form_pairs(keypoints_of(shapes, threshold)):
        builder.insert(pair.bank, pair.bucket, pair.anchor.x, pair.anchor.y, pair.tp,
                       spare=random_source.getrandbits(8))
    return builder.finish(random_source), builder.full_buckets()


def true_bin(shift_x, shift_y):
    """Peak bin of a field that shows the layout moved by (shift_x, shift_y)."""
    return model.bin_index(*model.vote_bin(0, 0, shift_x, shift_y))


# HOT BIN TABLE
HOT_X, HOT_Y = 40, 20


def hot_target(ox, oy, hot_x=HOT_X, hot_y=HOT_Y):
    """Model anchor that sends every anchor of one aligned 16 x 16 block to the hot bin."""
    mx = 16 * (hot_x + (ox >> 4) - 32) + 15
    my = 16 * (hot_y + (oy >> 4) - 16) + 15
    return (mx, my) if 0 <= mx < 512 and 0 <= my < 256 else None


def hot_table(shapes, seed):
    """Both entries of a bucket identical, chosen to make the most hot cycles.

    Buckets start with the option most pairs want and are then revisited
    one at a time, keeping the option that completes the most cycles
    (two pairs a cycle in pass order)."""
    pairs = model.form_pairs(keypoints_of(shapes)[:model.MAX_KEYPOINTS])
    wanted = []
    for pair in pairs:
        target = hot_target(pair.anchor.x, pair.anchor.y)
        wanted.append(((pair.bank, pair.bucket), (pair.tp,) + target) if target else None)
    cycles = [(wanted[index], wanted[index + 1]) for index in range(0, len(wanted) - 1, 2)]

    demand = collections.defaultdict(collections.Counter)
    users = collections.defaultdict(set)
    for number, cycle in enumerate(cycles):
        for want in cycle:
            if want:
                users[want[0]].add(number)
    for want in wanted:
        if want:
            demand[want[0]][want[1]] += 1
    choice = {bucket: options.most_common(1)[0][0] for bucket, options in sorted(demand.items())}

    def completes(number):
        return all(want and choice[want[0]] == want[1] for want in cycles[number])

    for _ in range(6):
        changed = False
        for bucket in sorted(demand):
            best, best_score = choice[bucket], -1
            for option in sorted(demand[bucket]):
                choice[bucket] = option
                score = sum(completes(number) for number in sorted(users[bucket]))
                if score > best_score:
                    best, best_score = option, score
            changed |= choice[bucket] != best
            choice[bucket] = best
        if not changed:
            break

    builder = model.TableBuilder()
    for (bank, bucket), (tp, mx, my) in sorted(choice.items()):
        builder.insert(bank, bucket, mx, my, tp)
        builder.insert(bank, bucket, mx, my, tp)
    return builder.finish(random.Random(seed))


def cluster_field():
    first = square_array(160, 96, 6, 6)
    second = [Rectangle(160, 64, 160, 65, 2, 8, 3, 6)]
    return second + first


# HOT BIN RUN
HOT_RUN_MIN = 2000                # cycles of four votes in the hot bin


def run_field(rows=5):
    """Line ends in three aligned 16 x 16 blocks, each 160 px right of and one block below the last.

    Horizontal lines (types 6 and 7) fill blocks (10,4) and (30,6), vertical
    lines (types 4 and 5) block (20,5). The anchor types of a block share type
    bits [2:1] and qdx inside a block lies between 0x7C and 0x83, so no two
    keys of the first two blocks fold to one bucket. The 160 px step puts qdx
    of the pairs between blocks between 0xA4 and 0xAB, clear of both."""
    across = [Rectangle(160, 64, 162, 64, 4, 4, 2, 8)]
    down = [Rectangle(320, 80, 320, 81, 2, 8, 3, rows)]
    tail = [Rectangle(480, 96, 482, 96, 4, 4, 2, 8)]
    return across + down + tail


def run_table(shapes, seed):
    """Entries for the longest stretch of pass 1 whose buckets each serve one type pair of one block.

    Both entries of a bucket of the stretch point its block at the hot bin.
    Every other bucket is left free."""
    pairs = model.form_pairs(keypoints_of(shapes)[:model.MAX_KEYPOINTS])
    wanted = []
    for pair in pairs:
        target = hot_target(pair.anchor.x, pair.anchor.y)
        wanted.append(((pair.bank, pair.bucket), (pair.tp,) + target) if target else None)
    cycles = [wanted[index:index + 2] for index in range(0, len(wanted) - 1, 2)]

    options = collections.defaultdict(collections.Counter)
    shared = 0

    def move(cycle, step):
        nonlocal shared
        for bucket, option in cycle:
            before = len(options[bucket])
            options[bucket][option] += step
            if not options[bucket][option]:
                del options[bucket][option]
            after = len(options[bucket])
            shared += (after > 1) - (before > 1)

    # two pointers over the cycles
    first, best = 0, (0, 0)
    for last, cycle in enumerate(cycles):
        if None in cycle:
            for earlier in cycles[first:last]:
                move(earlier, -1)
            first = last + 1
            continue
        move(cycle, 1)
        while shared:
            move(cycles[first], -1)
            first += 1
        if last + 1 - first > best[1] - best[0]:
            best = (first, last + 1)

    builder = model.TableBuilder()
    for cycle in cycles[best[0]:best[1]]:
        for (bank, bucket), (tp, mx, my) in cycle:
            if builder.words[model.table_line(bank, bucket, 0)] is None:
                builder.insert(bank, bucket, mx, my, tp)
                builder.insert(bank, bucket, mx, my, tp)
    return builder.finish(random.Random(seed))


# CASE WRITING
@dataclasses.dataclass
class Case:
    name: str
    summary: str
    description: str
    behaviours: list
    fields: list
    notes: list
    table: list
    threshold: int = model.THRESHOLD_DEFAULT
    gate: int = model.GATE_DEFAULT
    accumulate: bool = False
    preload: list = None
    check_grid: bool = False
    hot_run: int = 0
    facts: list = dataclasses.field(default_factory=list)
    outcome: model.Outcome = None


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def run_case(case):
    block = model.Block(case.table, case.threshold, case.gate, case.accumulate, case.preload)
    case.outcome = block.run(case.fields)
    return case.outcome


def field_rows(case):
    rows = []
    for index, (result, note) in enumerate(zip(case.outcome.results, case.notes)):
        record = result.record
        hash_conflicts, vote_conflicts, _ = model.cycle_statistics(result.pairs, result.votes)
        bin_x, bin_y = model.bin_coordinates(record.peak_bin)
        flags = ("O" if record.overflow else "") + ("F" if record.framing else "")
        rows.append([str(index), note, str(record.keypoints), str(result.dropped),
                     str(len(result.pairs)), str(result.vote_count),
                     f"({bin_x},{bin_y})", str(record.peak_count), str(record.n),
                     str(int(record.valid)), flags or "-", str(hash_conflicts), str(vote_conflicts)])
    return rows


FIELD_HEADINGS = ["field", "content", "K", "dropped", "pairs", "votes", "peak bin",
                  "peak count", "n", "valid", "flags", "hash conflicts", "vote conflicts"]


def plain_table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(headings, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines)


def rst_table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def parameter_words(case):
    words = [0] * 16
    words[0] = len(case.fields)
    words[1] = case.threshold
    words[2] = case.gate
    words[3] = int(case.accumulate)
    words[4] = int(case.check_grid)
    words[5] = int(case.preload is not None)
    words[6] = case.outcome.framing_errors
    words[7] = case.outcome.dropped_keypoints
    words[8] = case.hot_run
    return words


def case_readme(case):
    lines = [f"{case.name}", "",
             "Every file in this folder is generated by `python3 model/generate.py` from the",
             "reference model. Edit the generator, not the files.", ""]
    lines += wrap(case.description) + [""]
    lines.append(f"THRESHOLD 0x{case.threshold:02x}, GATE 0x{case.gate:02x}, accumulate "
                 f"{int(case.accumulate)}, preload {int(case.preload is not None)}, grid checked "
                 f"{int(case.check_grid)}, FRAMING_ERRORS {case.outcome.framing_errors}, "
                 f"DROPPED_KEYPOINTS {case.outcome.dropped_keypoints}.")
    lines += ["", "Special behaviours:", ""]
    for behaviour in case.behaviours:
        wrapped = wrap(behaviour, 76)
        lines.append("- " + wrapped[0])
        lines += ["  " + line for line in wrapped[1:]]
    for fact in case.facts:
        lines += [""] + wrap(fact)
    lines += ["", plain_table(FIELD_HEADINGS, field_rows(case)), "",
              "K is the kept keypoint count and n the correspondence count of the record.",
              "Flags are O for keypoint overflow and F for framing error. The conflict",
              "columns count pass-1 cycles, two pairs a cycle in pass order with stalls",
              "ignored, whose pairs share a hash bank or whose votes reach two or more",
              "words of one vote bank.", ""]
    return "\n".join(lines)


def wrap(text, width=78):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + ([line] if line else [])


def write_case(case):
    if case.outcome is None:
        run_case(case)
    folder = os.path.join(CASES, case.name)
    os.makedirs(folder, exist_ok=True)
    for name in ("grid.hex", "preload.hex"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))

    write(os.path.join(folder, "params.hex"), hex_lines(parameter_words(case), 8))
    write(os.path.join(folder, "table.hex"), hex_lines(case.table, 8))
    write(os.path.join(folder, "fields.hex"),
          hex_lines([word for field in case.fields for word in field.lines()], 16))
    write(os.path.join(folder, "expect.hex"), hex_lines(case.outcome.records, 32))
    if case.check_grid:
        write(os.path.join(folder, "grid.hex"), hex_lines(case.outcome.grid, 8))
    if case.preload is not None:
        write(os.path.join(folder, "preload.hex"), hex_lines(case.preload, 8))
    write(os.path.join(folder, "README"), case_readme(case))


# WORKLOAD
WORKLOAD_SHIFTS = [(13, 21), (-37, 9), (58, -6)]


def workload(layout, table, full_buckets):
    vertical = repeated([shape for shape in band(layout.lower, 50, 113)], 0, 1, 64, 4)
    horizontal = repeated(layout.cell, 64, 8, 48, 5)
    first, second, third = WORKLOAD_SHIFTS
    fields = [
        model.Field(model.shifted_rectangles(layout.shapes, *first)),
        model.Field(contact_array()),
        model.Field(grating(20, 250)),
        model.Field(vertical),
        model.Field(horizontal),
        model.Field(model.shifted_rectangles(layout.shapes, *second)),
        model.Field(model.shifted_rectangles(layout.shapes, *third)),
    ]
    bucket_text = ("all 1,024 buckets" if full_buckets == 1024
                   else f"{full_buckets:,} of the 1,024 buckets")
    notes = [f"layout moved by {first}", "4 x 4 contacts, 8 px pitch",
             "2 px lines, 2 px spaces", "layout rows 50-113 at 64 px pitch in y",
             "cell row at 64 px pitch in x", f"layout moved by {second}",
             f"layout moved by {third}"]
    case = Case(
        name="workload", summary="throughput on layout-like fields sent back to back",
        description=("Seven fields of at least 256 keypoints each, sent back to back with one "
                     "table. The table holds the entries of the design layout's own pairs in "
                     f"pass order, two per bucket, which fills {bucket_text}. The layout is a 64 px cell repeated eight times across rows 2 "
                     "to 40 above irregular logic. Three fields show the layout moved by a "
                     "known translation and must peak in that translation's bin."),
        behaviours=[
            "every field keeps exactly 256 keypoints and drops the rest",
            "the contact array gives two keypoints a beat, the grating four a beat for 64 beats",
            "the vertically repeated field votes into bins 4 apart in y and the "
            "horizontally repeated field into bins 4 apart in x, the latter often with two "
            "matching entries a pair",
            "buckets are full, so most lookups see two valid entries",
            "bits [31:24] of the valid entries hold random values and free entries hold "
            "random bits with the valid bit clear"],
        fields=fields, notes=notes, table=table)
    run_case(case)
    for index, shift in ((0, first), (5, second), (6, third)):
        assert case.outcome.results[index].peak_bin == true_bin(*shift), shift
    for result in case.outcome.results:
        assert len(result.keypoints) == model.MAX_KEYPOINTS
    return case


# HOT BIN
def longest_hot_span(votes, target):
    """First and last cycle + 1 of the longest run of four votes in one bin."""
    best, first = (0, 0), None
    for cycle, start in enumerate(range(0, len(votes) - 1, 2)):
        if votes[start] == [target, target] and votes[start + 1] == [target, target]:
            first = cycle if first is None else first
            if cycle + 1 - first > best[1] - best[0]:
                best = (first, cycle + 1)
        else:
            first = None
    return best


def hotbin(rows=5):
    shapes = run_field(rows)
    table = run_table(shapes, seed=21)
    case = Case(
        name="hotbin", summary="all four vote lanes into one bin",
        description=("One field of line ends in three aligned 16 x 16 blocks, each 160 px right "
                     "of and one block below the one before. Blocks (10,4) and (30,6) hold "
                     "horizontal 3 px lines at 4 px pitch in x and 2 px in y, block (20,5) "
                     "vertical 2 px lines at 2 px and 3 px pitch. The keys of one block fold to "
                     "buckets of their own, and the 160 px step keeps the pairs between blocks "
                     "out of them. The table serves the longest stretch of pass 1 in which "
                     "every bucket is wanted by one type pair of one block. Both entries of "
                     f"such a bucket are identical and point that block at bin ({HOT_X},{HOT_Y}), "
                     "and every other bucket is free. "
                     "The third block gives the last anchors of the second their full 32 "
                     "partners. Its own keys are those of the first block, so its pairs vote "
                     "elsewhere."),
        behaviours=[],
        fields=[model.Field(shapes)], notes=["three blocks of line ends"], table=table,
        check_grid=True)
    run_case(case)
    result = case.outcome.results[0]
    hot = model.bin_index(HOT_X, HOT_Y)
    cycles, longest = model.hot_cycles(result.votes, hot)
    first, last = longest_hot_span(result.votes, hot)
    assert last - first == longest
    bank_conflicts = sum(result.pairs[2 * cycle].bank == result.pairs[2 * cycle + 1].bank
                         for cycle in range(first, last))
    hot_pairs = sum(1 for votes in result.votes if votes == [hot, hot])
    blocks = collections.Counter((point.x >> 4, point.y >> 4) for point in result.keypoints)
    assert result.peak_bin == hot and blocks == {(10, 4): 64, (20, 5): 16 * rows, (30, 6): 64}
    assert longest >= HOT_RUN_MIN, f"longest hot run {longest} cycles, under {HOT_RUN_MIN}"
    case.hot_run = longest
    conflict_text = "none of them" if bank_conflicts == 0 else f"{bank_conflicts:,} of them"
    conflict_count = "No cycle" if bank_conflicts == 0 else f"{bank_conflicts} cycles"
    conflict_verb = "has" if bank_conflicts < 2 else "have"
    case.behaviours = [
        f"{longest:,} consecutive cycles from cycle {first} of pass 1 whose four votes all go "
        f"to one count of one word, {conflict_text} with both pairs in one hash bank",
        "the pairs from one block to the next vote into the hot bin as well",
        f"a single bin collects {result.peak_count:,} votes",
        "all correspondences of a block map to one model point, so the pose is valid but "
        "far from a similarity",
        "the vote grid is read back and compared after the field",
        f"params.hex word 8 holds the longest run, and the testbench fails when it is under "
        f"{HOT_RUN_MIN:,}"]
    case.facts.append(
        f"Pass 1 has {len(result.pairs)} pairs in {(len(result.pairs) + 1) // 2} cycles. "
        f"{hot_pairs} pairs send both votes to the hot bin, and {cycles} cycles send all four "
        f"votes there, the longest run being {longest} cycles from cycle {first} (pass order, "
        f"two pairs a cycle, stalls ignored). {conflict_count} of the run {conflict_verb} both "
        f"pairs in one hash bank. The exit criterion asks for at least {HOT_RUN_MIN} cycles.")
    return case


# CONFLICTS
def conflicts():
    random_source = random.Random(5)
    fields = [model.Field([Rectangle(8, 8, 8, 13, 16, 32, 12, 16)]),
              model.Field([Rectangle(2, 10, 5, 13, 16, 32, 24, 8)]),
              model.Field(logic(random_source, 0, 0, 511, 255, 200))]
    threshold = 0x70
    builder = model.TableBuilder()
    for field in fields:
        for pair in model.form_pairs(keypoints_of(field.rectangles, threshold)[:model.MAX_KEYPOINTS]):
            mx = random_source.randrange(512)
            if builder.insert(pair.bank, pair.bucket, mx, 0, pair.tp):
                builder.insert(pair.bank, pair.bucket, mx, 255, pair.tp)
    case = Case(
        name="conflicts", summary="hash-bank and vote-bank conflicts",
        description=("Three fields and a table whose two entries of a bucket differ only in my "
                     "(0 and 255). The two votes of a pair then land 16 bins apart in y, in one "
                     "vote bank but in different words, whenever oy is not a multiple of 16. "
                     "The first field has vertical 1 px lines at a 16 px pitch, so every pair "
                     "has qdx[1:0] = 0 and qdy[3:2] = 0 and every lookup goes to hash bank 0. "
                     "The second has 4 x 4 contacts at a 16 px pitch, which puts half of the "
                     "cycles in one hash bank, and the third is irregular logic. THRESHOLD 0x70 "
                     "is not the reset value but gives the same binary image."),
        behaviours=[
            "every cycle of field 0 has both pairs in hash bank 0, so pass 1 and pass 2 "
            "take one pair a cycle",
            "every cycle of field 0 and most of field 1 send votes to two or more words of "
            "one vote bank",
            "the testbench adds gaps on px_valid and back-pressure on pose_ready",
            "the vote grid is read back and compared after the last field"],
        fields=fields, notes=["line ends, 16 px pitch", "contacts, 16 px pitch", "irregular logic"],
        table=builder.finish(random_source), threshold=threshold, gate=0x10, check_grid=True)
    run_case(case)
    result = case.outcome.results[0]
    assert model.cycle_statistics(result.pairs, result.votes)[0] == len(result.pairs) // 2
    return case


# FRAMING
def framing(layout, table):
    fields = [
        model.Field(model.shifted_rectangles(layout.shapes, 5, 5)),
        model.Field(model.shifted_rectangles(layout.shapes, -11, 3), beats=3000),
        model.Field(model.shifted_rectangles(layout.shapes, 30, 12), beats=100),
        model.Field(model.shifted_rectangles(layout.shapes, 2, -7)),
        model.Field(model.shifted_rectangles(layout.shapes, -25, 17), orphans=300),
        model.Field(repeated(layout.cell, 64, 8, 48, 5), orphans=1),
    ]
    notes = ["layout moved by (5, 5)", "moved by (-11, 3), 3,000 beats",
             "moved by (30, 12), 100 beats", "layout moved by (2, -7)",
             "300 orphan beats, moved by (-25, 17)", "1 orphan beat, cell rows"]
    return Case(
        name="framing", summary="short fields and orphan beats",
        description=("Six fields with the workload table. Field 1 is cut short after 3,000 "
                     "beats and field 2 after 100 beats, each by the next px_sof. Field 4 "
                     "follows 300 beats without px_sof and field 5 a single one, both after "
                     "a complete field. THRESHOLD 0x90 also drops the inside pixels whose "
                     "value is below 144, which cuts diagonal gaps into the shapes."),
        behaviours=[
            "a short field keeps only the centres whose beat arrived, here part of row 45",
            "a field of 100 beats has no keypoints",
            "orphan beats after a complete field count one error per run and flag the next "
            "record",
            "FRAMING_ERRORS ends at 4",
            "inside pixels below THRESHOLD are background"],
        fields=fields, notes=notes, table=table, threshold=0x90, gate=0x0C)


# OVERFLOW
def overflow(table):
    dense = [Rectangle(1, 1, 2, 2, 3, 170, 3, 63), Rectangle(1, 190, 2, 191, 3, 170, 3, 22)]
    exact = grating(30, 255)
    segments = [Rectangle(1, 8, 2, 13, 4, 128, 12, 20)]
    fields = [model.Field(dense), model.Field(exact),
              model.Field(exact + [Rectangle(400, 10, 511, 10)]), model.Field(segments)]
    case = Case(
        name="overflow", summary="keypoint limit and dropped count",
        description=("Four fields around the 256 keypoint limit with the workload table. The "
                     "first is covered with 2 x 2 squares at a 3 px pitch, the densest common "
                     "pattern. The second has exactly 256 keypoints and the third 257. The "
                     "last is a grating of short lines over many rows with about 10,000 "
                     "keypoints."),
        behaviours=[
            "exactly 256 keypoints give no overflow flag, 257 give the flag and drop one",
            "the dropped count of a field of 57,800 keypoints",
            "DROPPED_KEYPOINTS holds the count of the last field"],
        fields=fields, notes=["squares over the field", "grating to the bottom edge",
                              "grating and one line end", "short lines, 20 rows"],
        table=table)
    run_case(case)
    kept = [len(result.keypoints) + result.dropped for result in case.outcome.results]
    assert kept[1] == 256 and kept[2] == 257
    return case


# SATURATE
def saturate():
    shapes = cluster_field()
    table = hot_table(shapes, seed=21)
    moves = [(0, 0), (16, 0), (-16, 0)]
    fields = [model.Field(model.shifted_rectangles(shapes, *move)) for move in moves]

    # Votes per field decide the preload, so that chosen bins end exactly where wanted.
    probe = model.Block(table, gate=0x20, accumulate=True)
    votes = collections.Counter()
    for field in fields:
        votes.update(index for found in probe.process(field).votes for index in found)
    hot = model.bin_index(HOT_X, HOT_Y)
    random_source = random.Random(31)
    grid = model.VoteGrid()
    for index in range(model.BINS):
        grid.counts[index] = random_source.randrange(3000)
    grid.counts[hot] = 65534
    grid.counts[hot - 1] = 65000
    grid.counts[hot + 1] = 65535 - votes[hot + 1]
    grid.counts[hot - 65] = 65535 - votes[hot - 65] - 1
    grid.counts[hot - 64] = 65533 - votes[hot - 64]
    grid.counts[hot - 63] = 65535 - votes[hot - 63] + 1
    grid.counts[hot + 64] = 65533
    grid.counts[hot + 2] = 65535
    grid.counts[model.BINS - 1] = 65535
    assert all(votes[index] for index in (hot + 1, hot - 65, hot - 64, hot - 63))
    preload = grid.window_words()

    case = Case(
        name="saturate", summary="accumulate mode, preload and saturating counts",
        description=("Accumulate mode with a preloaded grid and the hot-bin field moved by "
                     "0, +16 and -16 px in x, so that each field loads one bin with over "
                     "9,000 votes. The hot bin starts at 65,534 and the bin left of it at "
                     "65,000, and both saturate. Other bins that collect votes are preloaded "
                     "to end exactly at 65,535, at 65,534 and 65,533, or one above 65,535 "
                     "before saturation. The rest of the grid holds random counts below "
                     "3,000 that carry over."),
        behaviours=[
            "four votes a cycle into a count of 65,534",
            "the peak is the lowest bin index among several counts of 65,535, so it moves "
            "to the bin left of the hot bin in field 1 and to a bin below it in field 2",
            "counts carry over fields and from the preload, and the grid is checked at the end",
            "the gate (0x20) reaches bins next to the peak"],
        fields=fields, notes=["hot-bin field", "moved by (16, 0)", "moved by (-16, 0)"],
        table=table, gate=0x20, accumulate=True, preload=preload, check_grid=True)
    run_case(case)
    peaks = [(result.peak_bin, result.peak_count) for result in case.outcome.results]
    assert peaks == [(hot, 65535), (hot - 1, 65535), (hot - 63, 65535)], peaks
    return case


# DEGENERATE
def scaled_points(random_source, left, right, top, bottom, count):
    shapes = []
    for _ in range(count):
        x = random_source.randrange(left, right - 6)
        y = random_source.randrange(top, bottom - 4)
        shapes.append(Rectangle(x, y, x + random_source.randint(1, 5), y + random_source.randint(1, 3)))
    return shapes


def degenerate():
    random_source = random.Random(41)
    builder = model.TableBuilder()

    # one point: only the pairs of anchor 0 match, all at one model point
    single = [Rectangle(200, 100, 201, 101)]
    for pair in model.form_pairs(keypoints_of(single)):
        if pair.anchor.x == 200 and pair.anchor.y == 100:
            assert builder.insert(pair.bank, pair.bucket, 250, 130, pair.tp)
            assert builder.insert(pair.bank, pair.bucket, 250, 130, pair.tp)
    for pair in model.form_pairs(keypoints_of(single)):
        if not (pair.anchor.x == 200 and pair.anchor.y == 100):
            for entry in range(2):
                line = model.table_line(pair.bank, pair.bucket, entry)
                if builder.words[line] is None:
                    builder.words[line] = model.encode_entry(251, 131, pair.tp, valid=False)

    # scale 4 and scale 4 with a quarter turn, both beyond s18.16
    stretched = scaled_points(random_source, 30, 127, 10, 63, 8)
    turned = scaled_points(random_source, 50, 107, 10, 47, 8)
    for pair in model.form_pairs(keypoints_of(stretched)):
        builder.insert(pair.bank, pair.bucket, 4 * pair.anchor.x, 4 * pair.anchor.y, pair.tp)
    for pair in model.form_pairs(keypoints_of(turned)):
        builder.insert(pair.bank, pair.bucket, 4 * pair.anchor.y + 60, 430 - 4 * pair.anchor.x,
                       pair.tp)

    # an ordinary small layout
    layout = logic(random_source, 0, 0, 511, 255, 40)
    builder.insert_pairs(model.form_pairs(keypoints_of(layout)), spare=0x5A)

    fields = [model.Field([]), model.Field([Rectangle(500, 100, 511, 100)]), model.Field(single),
              model.Field(model.shifted_rectangles(layout, 7, -4)), model.Field(stretched),
              model.Field(turned)]
    case = Case(
        name="degenerate", summary="empty, single and singular fields, saturated solution",
        description=("Six fields sent one at a time: no keypoints, one keypoint (a line that "
                     "runs off the right edge), one 2 x 2 square whose only matches are the "
                     "pairs of its first corner (all correspondences at one point, den = 0), "
                     "a small ordinary layout moved by (7, -4), and two fields whose entries "
                     "map the image with scale 4 and with scale 4 and a quarter turn, so that "
                     "a and then b saturate. GATE is 0xFF."),
        behaviours=[
            "records with valid 0 and zero pose terms still carry their counts and peak",
            "a field without votes peaks at bin 0 with count 0",
            "the buckets of the square's other pairs hold entries of matching type pair "
            "with the valid bit clear",
            "sat18 limits a to 131,071 and b to -131,072"],
        fields=fields, notes=["blank", "one line end", "one 2 x 2 square", "small layout",
                              "scale 4", "scale 4, quarter turn"],
        table=builder.finish(random_source), gate=0xFF)
    run_case(case)
    results = case.outcome.results
    assert [len(result.keypoints) for result in results[:3]] == [0, 1, 4]
    assert results[2].moments.n == 6 and results[2].solution.den == 0
    assert results[3].solution.valid
    assert results[4].solution.a == 131071 and results[5].solution.b == -131072
    return case


# STALL
def stall(layout, table):
    fields = [model.Field(model.shifted_rectangles(layout.shapes, 21, 4)), model.Field([]),
              model.Field(model.shifted_rectangles(layout.shapes, -9, 13))]
    case = Case(
        name="stall", summary="pose_ready held low across fields",
        description=("A 256-keypoint layout field, a blank field and another layout field "
                     "with the workload table. The testbench holds pose_ready low long enough "
                     "for processing, the lists and finally px_ready to stop."),
        behaviours=[
            "records wait in the pose output and the solver and are neither lost nor mixed",
            "a blank field between two full ones"],
        fields=fields, notes=["layout moved by (21, 4)", "blank", "layout moved by (-9, 13)"],
        table=table)
    run_case(case)
    assert case.outcome.results[0].peak_bin == true_bin(21, 4)
    assert case.outcome.results[2].peak_bin == true_bin(-9, 13)
    return case


# BASIC
def basic():
    random_source = random.Random(51)
    layout = logic(random_source, 0, 0, 511, 255, 24)
    table, _ = layout_table(layout, seed=52)
    case = Case(
        name="basic", summary="one small field for register, reset and gate-level runs",
        description=("One small irregular layout field moved by (6, -3) against its own table."),
        behaviours=["short, with a clear peak at the translation's bin"],
        fields=[model.Field(model.shifted_rectangles(layout, 6, -3))],
        notes=["layout moved by (6, -3)"], table=table)
    run_case(case)
    assert case.outcome.results[0].peak_bin == true_bin(6, -3)
    return case


# INDEX
def index_text(cases):
    lines = ["Test cases", "==========", "",
             "Each folder holds the stimulus and the expected results of one testbench run,",
             "in the formats of the verification plan. Every file here is generated by",
             "``python3 model/generate.py`` from the reference model with fixed seeds, so",
             "the generator is edited rather than the files. Each folder's ``README`` lists",
             "the case's special behaviours.", ""]
    rows = [[f"``{case.name}``", str(len(case.fields)), case.summary] for case in cases]
    lines += [rst_table(["case", "fields", "purpose"], rows), ""]

    lines += ["Figures", "-------", "",
              "K is the kept keypoint count and n the correspondence count of the record.",
              "Flags are O for keypoint overflow and F for framing error. The conflict",
              "columns count pass-1 cycles, two pairs a cycle in pass order with stalls",
              "ignored, whose pairs share a hash bank or whose votes reach two or more words",
              "of one vote bank.", ""]
    for case in cases:
        lines += [f"``{case.name}``", "~" * (len(case.name) + 4), ""]
        for fact in case.facts:
            lines += wrap(fact) + [""]
        lines += [rst_table(FIELD_HEADINGS, field_rows(case)), ""]
    return "\n".join(lines)


def main():
    layout = design_layout()
    table, full_buckets = layout_table(layout.shapes, seed=12)
    cases = [workload(layout, table, full_buckets), hotbin(), conflicts(), framing(layout, table),
             overflow(table), saturate(), degenerate(), stall(layout, table), basic()]
    for case in cases:
        write_case(case)
        print(f"{case.name:11s} {len(case.fields)} fields, FRAMING_ERRORS {case.outcome.framing_errors}, "
              f"DROPPED_KEYPOINTS {case.outcome.dropped_keypoints}")
        if case.hot_run:
            print(f"{'':11s} longest hot-bin run {case.hot_run} cycles, at least {HOT_RUN_MIN}")
    write(os.path.join(CASES, "README.rst"), index_text(cases))


if __name__ == "__main__":
    main()
