"""Test case programs, their execution on the model, and their files."""

import os

from sqa_model import (Analyzer, RegisterError, ADDRESS_COMMAND, ADDRESS_SNAP_BITS, ADDRESS_SNAP_CYCLES,
                       ADDRESS_SNAP_STEPS, ADDRESS_DROPPED_EDGE, ADDRESS_DROPPED_AMP, COMMAND_EDGE_HIST_DUMP,
                       COMMAND_AMP_HIST_DUMP, COMMAND_EDGE_HIST_CLEAR, COMMAND_AMP_HIST_CLEAR, COMMAND_SNAPSHOT,
                       COMMAND_STATS_CLEAR)

WRITE = 0x01
READ = 0x02
WRITE_ERROR = 0x03
READ_ERROR = 0x04
WAIT_IDLE = 0x05
EXPECT_DUMP = 0x06
WRITE_ASYNC = 0x07
RES_READY = 0x08
DUMP_TOTAL = 0x09
READ_ANY = 0x0A
SNAPSHOT = 0x0B
CLEAR_TOTAL = 0x0C
END = 0xFF

OP_NAMES = {WRITE: 'WRITE', READ: 'READ', WRITE_ERROR: 'WRITE_ERROR', READ_ERROR: 'READ_ERROR',
            WAIT_IDLE: 'WAIT_IDLE', EXPECT_DUMP: 'EXPECT_DUMP', WRITE_ASYNC: 'WRITE_ASYNC',
            RES_READY: 'RES_READY', DUMP_TOTAL: 'DUMP_TOTAL', READ_ANY: 'READ_ANY',
            SNAPSHOT: 'SNAPSHOT', CLEAR_TOTAL: 'CLEAR_TOTAL', END: 'END'}
ANY_DUMP = 0xFFFFFFFF
ECC_END = 0xFFFFFFFF

LIMIT_STEPS = 65536
LIMIT_ECC = 4096
LIMIT_RECORDS = 1024
LIMIT_DUMP_WORDS = 8192

# An asynchronous stats_clear lands within this many steps of its record,
# which must see no counted edge in that window.
QUIET_STEPS = 200


class Record:
    def __init__(self, op, step, a=0, b=0, note=''):
        self.op = op
        self.step = step
        self.a = a
        self.b = b
        self.note = note


class Case:
    def __init__(self, name, pairs, description):
        self.name = name
        self.pairs = pairs
        self.description = description
        self.gaps = [0] * len(pairs)
        self.ecc = []
        self.records = []
        self.dumps = []
        self.facts = []
        self.taps = 5

    def add(self, op, step, a=0, b=0, note=''):
        self.records.append(Record(op, step, a, b, note))

    def read_all(self, step, model_addresses):
        for address in model_addresses:
            self.add(READ, step, address)

    def final_checks(self, step, addresses):
        self.add(WAIT_IDLE, step)
        self.read_all(step, addresses)
        self.add(WRITE, step, ADDRESS_COMMAND, COMMAND_EDGE_HIST_DUMP | COMMAND_AMP_HIST_DUMP,
                 'dump both histograms')
        self.add(EXPECT_DUMP, step, 0)
        self.add(EXPECT_DUMP, step, 1)
        self.add(WAIT_IDLE, step)


class Progress:
    """What the records so far leave open: dumps not yet taken, whether the
    snapshot registers hold an asynchronous snapshot, and the windows in
    which an asynchronous stats_clear may land."""

    def __init__(self):
        self.pending = {0: [], 1: []}
        self.async_snapshot = False
        self.quiet = []
        self.cleared_async = set()


def counted_edges(model, first, last):
    return [e for e in model.edge_events if first <= e[0] < last and e[2] != 'one-bit run']


def execute(case, hook=None, after=None, stop=None):
    """Runs the case on a fresh model, fills in the expected values and
    returns the model. `hook(model, step)` is called at the start of every
    step, `after(model, step)` at its end."""
    model = Analyzer(case.taps)
    model.trace = hook
    for offer, word in case.ecc:
        model.offer(offer, word)
    steps = len(case.pairs)
    records = sorted(case.records, key=lambda r: r.step)
    assert [r.step for r in case.records] == [r.step for r in records], 'records out of step order'
    progress = Progress()
    case.dumps = []
    index = 0
    last = steps if stop is None else min(stop, steps)
    for n in range(last + 1):
        while index < len(case.records) and case.records[index].step == n:
            perform(case, model, case.records[index], progress)
            index += 1
        if n < last:
            model.step(case.pairs[n])
            if after:
                after(model, n)
    for first in progress.quiet:
        assert not counted_edges(model, first, first + QUIET_STEPS), 'edge counted near step %d' % first
    case.taken = [r['step'] for r in model.ecc_log if 'word' in r]
    return model


def perform(case, model, record, progress):
    op = record.op
    pending = progress.pending
    if op in (WRITE, WRITE_ERROR):
        before = len(model.dumps)
        try:
            model.write(record.a, record.b)
            assert op == WRITE, 'write expected to fail was accepted'
        except RegisterError:
            assert op == WRITE_ERROR, 'write to %x fails' % record.a
        for dump in model.dumps[before:]:
            pending[dump[0]].append(dump)
        if op == WRITE and record.a & 0xFFC == ADDRESS_COMMAND and record.b & COMMAND_SNAPSHOT:
            progress.async_snapshot = False
    elif op == READ:
        snapshot = record.a & 0xFFC in (ADDRESS_SNAP_BITS, ADDRESS_SNAP_STEPS) and progress.async_snapshot
        dropped = {ADDRESS_DROPPED_EDGE: 0, ADDRESS_DROPPED_AMP: 1}.get(record.a & 0xFFC)
        if record.a & 0xFFC == ADDRESS_SNAP_CYCLES or snapshot or dropped in progress.cleared_async:
            record.op = READ_ANY
            record.b = 0
        else:
            record.b = model.read(record.a)
    elif op in (READ_ERROR, READ_ANY):
        if op == READ_ERROR:
            try:
                model.read(record.a)
                raise AssertionError('read of %x expected to fail' % record.a)
            except RegisterError:
                pass
        record.b = 0
    elif op == WRITE_ASYNC:
        assert record.a == ADDRESS_COMMAND
        allowed = COMMAND_EDGE_HIST_DUMP | COMMAND_AMP_HIST_DUMP | COMMAND_SNAPSHOT | COMMAND_STATS_CLEAR
        clears = COMMAND_EDGE_HIST_CLEAR | COMMAND_AMP_HIST_CLEAR
        assert not record.b & ~(allowed | clears)
        # the bench learns the step of a clear in traffic from a snapshot in the same write
        if record.b & clears:
            assert record.b & COMMAND_SNAPSHOT and not record.b & allowed & ~COMMAND_SNAPSHOT
            for unit, bit in ((0, COMMAND_EDGE_HIST_CLEAR), (1, COMMAND_AMP_HIST_CLEAR)):
                if record.b & bit:
                    progress.cleared_async.add(unit)
            model.write(ADDRESS_COMMAND, record.b & clears)
        for unit, bit in ((0, COMMAND_EDGE_HIST_DUMP), (1, COMMAND_AMP_HIST_DUMP)):
            if record.b & bit:
                pending[unit].append(None)
        if record.b & COMMAND_SNAPSHOT:
            progress.async_snapshot = True
        if record.b & COMMAND_STATS_CLEAR:
            model.write(ADDRESS_COMMAND, COMMAND_STATS_CLEAR)
            progress.quiet.append(record.step)
    elif op == SNAPSHOT:
        progress.async_snapshot = True
    elif op == EXPECT_DUMP:
        dump = pending[record.a].pop(0)
        if dump is None or record.b == ANY_DUMP or record.a in progress.cleared_async:
            record.b = ANY_DUMP
        else:
            record.b = len(case.dumps)
            case.dumps.append(dump[1])
    elif op == DUMP_TOTAL:
        dump = pending[record.a].pop(0)
        assert dump is not None and record.a not in progress.cleared_async
        record.b = dump[2]
    elif op == CLEAR_TOTAL:
        dump = pending[record.a].pop(0)
        assert dump is not None and record.a in progress.cleared_async
        record.b = 0


def hex_lines(values, digits):
    return ['%0*X' % (digits, v) for v in values]


def write_files(case, directory, generator_note):
    os.makedirs(directory, exist_ok=True)
    steps = len(case.pairs)
    assert steps < LIMIT_STEPS and len(case.ecc) < LIMIT_ECC
    assert len(case.records) < LIMIT_RECORDS and 513 * len(case.dumps) <= LIMIT_DUMP_WORDS
    header = '// generated by model/generate.py, run %s; %s' % (case.name, generator_note)

    def emit(name, lines):
        with open(os.path.join(directory, name), 'w') as handle:
            handle.write(header + '\n')
            handle.write('\n'.join(lines) + '\n')

    emit('samples.hex', ['%04X' % (((x1 & 0xFF) << 8) | (x0 & 0xFF)) for x0, x1 in case.pairs])
    emit('gaps.hex', ['%02X' % g for g in case.gaps])
    # A word that the model takes after its offer step carries the delay in
    # the upper half of the step field, and one that it never takes carries
    # the delay to the last step.
    taken = getattr(case, 'taken', [])
    delays = [(taken[i] if i < len(taken) else steps) - offer for i, (offer, _) in enumerate(case.ecc)]
    assert all(0 <= delay < 0x10000 and offer < 0x10000 for delay, (offer, _) in zip(delays, case.ecc))
    emit('ecc.hex', ['%04X%04X%08X' % (delay, offer, word) for delay, (offer, word) in zip(delays, case.ecc)]
         + ['%08X%08X // end' % (ECC_END, 0)])
    lines = []
    for r in case.records + [Record(END, steps)]:
        text = '%02X%06X%08X%08X // %s' % (r.op, r.step, r.a & 0xFFFFFFFF, r.b & 0xFFFFFFFF,
                                          OP_NAMES[r.op])
        if r.note:
            text += ' ' + r.note
        lines.append(text)
    emit('commands.hex', lines)
    if hasattr(case, 'offers'):
        emit('offers.hex', ['%08X%08X' % (edge, amp) for edge, amp in case.offers])
    dump_lines = []
    for k, dump in enumerate(case.dumps):
        dump_lines.append('// dump %d' % k)
        dump_lines += hex_lines(dump, 8)
    if not dump_lines:
        dump_lines = ['00000000 // no dump is compared in this run']
    emit('dumps.hex', dump_lines)
    with open(os.path.join(directory, 'case.txt'), 'w') as handle:
        handle.write(header.replace('// ', '') + '\n\n')
        handle.write(case.description.strip() + '\n\n')
        handle.write('steps %d, corrected words %d, records %d, dumps %d\n'
                     % (steps, len(case.ecc), len(case.records) + 1, len(case.dumps)))
        for fact in case.facts:
            handle.write(fact + '\n')


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split('//')[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def load(directory, name=None):
    """Reads a case back from its files, for replaying it on the model."""
    samples = read_hex(os.path.join(directory, 'samples.hex'))

    def to_signed(v):
        return v - 256 if v & 0x80 else v

    pairs = [(to_signed(v & 0xFF), to_signed(v >> 8)) for v in samples]
    case = Case(name or os.path.basename(directory.rstrip('/')), pairs, '')
    case.gaps = read_hex(os.path.join(directory, 'gaps.hex'))
    case.ecc = [((v >> 32) & 0xFFFF, v & 0xFFFFFFFF) for v in read_hex(os.path.join(directory, 'ecc.hex'))
                if v >> 32 != ECC_END]
    for v in read_hex(os.path.join(directory, 'commands.hex')):
        op = v >> 88
        if op != END:
            case.add(op, (v >> 64) & 0xFFFFFF, (v >> 32) & 0xFFFFFFFF, v & 0xFFFFFFFF)
    return case
