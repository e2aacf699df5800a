diff -ruN a/model/lock_figures.py b/model/lock_figures.py
--- a/model/lock_figures.py	1970-01-01 00:00:00.000000000 +0000
+++ b/model/lock_figures.py	2026-12-22 16:14:56.056242936 +0000
@@ -0,0 +1,319 @@
+"""Frame-sync lock figures of release 1.0's rule and of the second-word rule:
+python3 model/lock_figures.py"""
+
+import argparse
+import bisect
+import heapq
+import math
+import os
+import sys
+from multiprocessing import Pool
+
+import numpy as np
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+from channel import ChannelBits, pairs, FORWARD_OFFSET, FRAME_BITS
+from generate import workload_read_channel, TAPS
+import sqa_model
+from sqa_model import (Analyzer, ADDRESS_COMMAND, COMMAND_ERR_START, CANDIDATES, LOCK_LIMIT, SECOND_LIMIT,
+                       LOCK_WAIT, LATENESS_LIMIT, BUFFER_LATENCY)
+
+# noise of the workload read channel that gives a bit error rate of about 1e-3
+NOISE = 9.6
+BER_RANGE = (0.9e-3, 1.2e-3)
+
+RUN_STEPS = 400000
+SETTLE_STEPS = 20000
+LATENESS = (-1000, 4096)
+
+RIGHT_TARGET = 0.0005
+WRONG_TARGET = 0.001
+RIGHT_STARTS = 6000
+MISSING_STARTS = 3000
+
+
+def buffer_step(position):
+    return 8 * (position // 16) + BUFFER_LATENCY
+
+
+def disagreement(forward, position, bits):
+    return sum(1 for i, bit in enumerate(bits) if forward[position + i] != bit)
+
+
+class Syncs:
+    """The detected syncs, as the store holds them in a given step."""
+
+    def __init__(self, syncs, missing=None):
+        self.list = [s for s in syncs if s[0] != missing]
+        self.steps = [step for _, step in self.list]
+
+    def stored(self, s):
+        k = bisect.bisect_right(self.steps, s)
+        return self.list[max(0, k - CANDIDATES):k]
+
+    def complete(self, s, last_bit):
+        return [p for p, _ in self.stored(s) if buffer_step(p + last_bit) <= s]
+
+    def completions(self, first, last, last_bit):
+        return sorted(set(buffer_step(p + last_bit) for p, _ in self.list
+                          if first < buffer_step(p + last_bit) <= last))
+
+
+def newest_fewest(forward, positions, word):
+    best = None
+    for p in positions:
+        d = disagreement(forward, p, word)
+        if best is None or d <= best[0]:
+            best = (d, p)
+    return best
+
+
+def lock_release_1(forward, syncs, word, offer):
+    """Release 1.0: the first word alone, against the candidates whose first
+    32 bits are written, then against each later one for 2,048 steps."""
+    s = offer
+    while not syncs.complete(s, 31):
+        s += 1
+    taken = s
+    usable = syncs.complete(taken, 31)
+    best = newest_fewest(forward, usable, word)
+    if best[0] <= LOCK_LIMIT:
+        return best[1]
+    tried = set(usable)
+    for s in syncs.completions(taken, taken + LOCK_WAIT, 31):
+        new = [p for p in syncs.complete(s, 31) if p not in tried]
+        tried.update(new)
+        if new:
+            best = newest_fewest(forward, new, word)
+            if best[0] <= LOCK_LIMIT:
+                return best[1]
+    return None
+
+
+def lock_release_2(forward, syncs, words):
+    """The patched model's error counter, stepped through the steps in which
+    its lock can change."""
+    model = Analyzer(TAPS)
+    model.forward = forward
+    model.write(ADDRESS_COMMAND, COMMAND_ERR_START)
+    for offer, word in words:
+        model.offer(offer, word)
+    first = words[0][0]
+    events = [first, words[1][0]] + syncs.completions(first, first + LATENESS_LIMIT + 2 * LOCK_WAIT, 63)
+    heapq.heapify(events)
+    done = set()
+    while events and not (model.locked or model.lock_failed):
+        s = heapq.heappop(events)
+        if s in done:
+            continue
+        done.add(s)
+        model.syncs = syncs.stored(s)
+        model.take_words(s)
+        if model.held is not None:
+            heapq.heappush(events, model.held['step'] + LOCK_WAIT)
+    compared = [r for r in model.ecc_log if 'candidates' in r]
+    return (model.lock_position if model.locked else None), (compared[0]['candidates'] if compared else [])
+
+
+def run(index):
+    seed = 5000 + index
+    rng = np.random.default_rng(seed)
+    channel = ChannelBits(2 * RUN_STEPS + 64, rng)
+    samples = pairs(workload_read_channel(seed, noise=NOISE).samples(channel.bits, 2 * RUN_STEPS))
+    model = Analyzer(TAPS)
+    for pair in samples:
+        model.step(pair)
+    forward = model.forward
+    bits = channel.bits
+
+    # detection errors after the settling steps
+    first_bit = 2 * SETTLE_STEPS
+    detected = np.array(forward[first_bit:], dtype=np.int8)
+    reference = bits[first_bit - FORWARD_OFFSET:len(forward) - FORWARD_OFFSET]
+    wrong = detected != reference
+    positions = np.nonzero(wrong)[0]
+    events = []
+    for k in positions:
+        if events and k - events[-1][-1] < 8:
+            events[-1].append(k)
+        else:
+            events.append([k])
+    window = np.concatenate([[0], np.cumsum(wrong)])
+    window = window[32:] - window[:-32]
+    result = {
+        'bits': len(detected), 'errors': int(wrong.sum()),
+        'events': np.bincount([min(len(e), 11) for e in events], minlength=12),
+        'windows': np.bincount(window, minlength=40)[:40],
+        'starts': 0, 'present': 0, 'right_1': 0, 'wrong_1': 0, 'failed_1': 0,
+        'right_2': np.zeros(3, dtype=np.int64), 'gained': 0, 'missing': 0, 'missing_1': 0,
+        'missing_2': 0, 'right_second': np.zeros(33, dtype=np.int64),
+        'passer_second': np.zeros(33, dtype=np.int64), 'same_polarity': 0,
+        'lost': [], 'wrong_locks': [], 'pairs': np.zeros((33, 33), dtype=np.int64),
+    }
+
+    # starts, one for each frame sync of the channel
+    detected_syncs = model.syncs
+    found = set(p for p, _ in detected_syncs)
+    low = 2 * SETTLE_STEPS + (CANDIDATES + 1) * FRAME_BITS
+    high = 2 * (RUN_STEPS - LATENESS[1] - 2 * LOCK_WAIT - BUFFER_LATENCY - 200)
+    present_syncs = Syncs(detected_syncs)
+    for sync in channel.syncs:
+        position = sync + FORWARD_OFFSET
+        if not low <= position <= high:
+            continue
+        lateness = int(rng.integers(LATENESS[0], LATENESS[1] + 1))
+        first = [int(b) for b in bits[sync:sync + 32]]
+        second = [int(b) for b in bits[sync + 32:sync + 64]]
+        words = [(buffer_step(position + 31) + lateness, sum(b << i for i, b in enumerate(first))),
+                 (buffer_step(position + 63) + lateness, sum(b << i for i, b in enumerate(second)))]
+        result['starts'] += 1
+        present = position in found
+        result['present'] += present
+
+        # right candidate present
+        lock_1 = lock_release_1(forward, present_syncs, first, words[0][0])
+        lock_2, _ = lock_release_2(forward, present_syncs, words)
+        if lock_1 == position:
+            result['right_1'] += 1
+            outcome = 0 if lock_2 == position else 1 if lock_2 is not None else 2
+            result['right_2'][outcome] += 1
+            result['right_second'][disagreement(forward, position + 32, second)] += 1
+            if outcome:
+                result['lost'].append((seed, sync, lateness, disagreement(forward, position, first),
+                                       disagreement(forward, position + 32, second)))
+        else:
+            result['wrong_1' if lock_1 is not None else 'failed_1'] += 1
+            result['gained'] += lock_2 == position
+
+        # right candidate missing
+        missing_syncs = Syncs(detected_syncs, missing=position)
+        result['missing'] += 1
+        lock_1 = lock_release_1(forward, missing_syncs, first, words[0][0])
+        lock_2, compared = lock_release_2(forward, missing_syncs, words)
+        result['missing_1'] += lock_1 is not None
+        result['missing_2'] += lock_2 is not None
+        if lock_2 is not None:
+            result['wrong_locks'].append((seed, sync, lateness, lock_2 - position,
+                                          disagreement(forward, lock_2, first),
+                                          disagreement(forward, lock_2 + 32, second)))
+        for p in compared:
+            d1 = disagreement(forward, p, first)
+            result['same_polarity'] += d1 <= 18
+            if d1 <= LOCK_LIMIT:
+                result['passer_second'][disagreement(forward, p + 32, second)] += 1
+
+    # every frame's corrected words against the detected copy of every other sync
+    starts = [s for s in channel.syncs if low <= s + FORWARD_OFFSET and s + FORWARD_OFFSET + 64 <= len(forward)]
+    corrected = np.array([bits[s:s + 64] for s in starts], dtype=np.int8)
+    copies = np.array([forward[s + FORWARD_OFFSET:s + FORWARD_OFFSET + 64] for s in starts], dtype=np.int8)
+    for i in range(len(starts)):
+        d1 = (copies[:, :32] != corrected[i, :32]).sum(axis=1)
+        d2 = (copies[:, 32:] != corrected[i, 32:]).sum(axis=1)
+        keep = np.arange(len(starts)) != i
+        np.add.at(result['pairs'], (d1[keep], d2[keep]), 1)
+    return result
+
+
+def upper_bound(events, confidence=0.95):
+    """Poisson upper bound of the mean for a count of events, 3.0 for none."""
+    low, high = 0.0, 10.0 + 3.0 * events
+    for _ in range(100):
+        mean = (low + high) / 2
+        cumulative = sum(math.exp(-mean) * mean ** k / math.factorial(k) for k in range(events + 1))
+        if cumulative > 1 - confidence:
+            low = mean
+        else:
+            high = mean
+    return high
+
+
+def percent(count, total):
+    return '%d of %d (%.3f%%)' % (count, total, 100.0 * count / total if total else 0.0)
+
+
+def histogram(counts, last):
+    return ', '.join('%d: %d' % (k, counts[k]) for k in range(last + 1)) + ', more: %d' % counts[last + 1:].sum()
+
+
+def main():
+    parser = argparse.ArgumentParser(description='frame-sync lock figures of both lock rules')
+    parser.add_argument('--runs', type=int, default=60)
+    parser.add_argument('--jobs', type=int, default=4)
+    parser.add_argument('--limit', type=int, default=SECOND_LIMIT, help='second-word limit K')
+    arguments = parser.parse_args()
+    sqa_model.SECOND_LIMIT = arguments.limit
+
+    with Pool(arguments.jobs) as pool:
+        results = pool.map(run, range(arguments.runs), chunksize=1)
+    total = {}
+    for key in results[0]:
+        values = [r[key] for r in results]
+        total[key] = sum(values[1:], values[0]) if not isinstance(values[0], list) else sum(values, [])
+
+    print('runs: %d of %d steps on the workload read channel at noise %.1f rms, first %d steps of each dropped'
+          % (arguments.runs, RUN_STEPS, NOISE, SETTLE_STEPS))
+    rate = total['errors'] / total['bits']
+    events = total['events']
+    print('detected bits in error: %d of %d (%.3g), error events (errors less than 8 bits apart) of 1 to 7 bits '
+          'and more: %s' % (total['errors'], total['bits'], rate, ', '.join(str(v) for v in events[1:8])
+                            + ', %d' % events[8:].sum()))
+    windows = total['windows']
+    tail = windows[::-1].cumsum()[::-1] / windows.sum()
+    print('32-bit windows with at least k errors: %s'
+          % ', '.join('%d: %.2e' % (k, tail[k]) for k in range(1, 9)))
+    grid = total['pairs']
+    same = grid[:19].sum()
+    passed = grid[:LOCK_LIMIT + 1].sum(axis=0).cumsum()
+    print('same-polarity pairs of corrected words and other syncs\' detected copies: %d, first word within %d bit: '
+          '%.4f, in no bit: %.4f' % (same, LOCK_LIMIT, passed[-1] / same, grid[0].sum() / same))
+    print('  and second word within K: %s'
+          % ', '.join('K=%d %.2e' % (k, passed[k] / same) for k in range(1, 9)))
+
+    print('starts: %d, lateness %d to %d steps, right sync detected in %d'
+          % (total['starts'], LATENESS[0], LATENESS[1], total['present']))
+    print('release 1.0 rule: right lock %d, wrong lock %d, failed %d'
+          % (total['right_1'], total['wrong_1'], total['failed_1']))
+    right = total['right_1']
+    lost = int(total['right_2'][1:].sum())
+    right_bound = upper_bound(lost) / right
+    print('second-word rule, K=%d, on the starts that 1.0 locks right: right lock %d, lost %s (wrong %d, failed %d), '
+          '95%% bound %.3f%%, target %.2f%%'
+          % (arguments.limit, total['right_2'][0], percent(lost, right), total['right_2'][1], total['right_2'][2],
+             100 * right_bound, 100 * RIGHT_TARGET))
+    print('  right locks on starts that 1.0 does not lock right: %d' % total['gained'])
+    print('  second-word disagreement of the right candidate: %s' % histogram(total['right_second'], 8))
+    for record in total['lost']:
+        print('  lost: run seed %d, channel sync %d, lateness %d, first word %d bits, second word %d bits' % record)
+    missing = total['missing']
+    wrong = total['missing_2']
+    wrong_bound = upper_bound(wrong) / missing
+    print('starts with the right candidate missing: %d, wrong lock by 1.0\'s rule %s, by the second-word rule %s, '
+          '95%% bound %.3f%%, target %.2f%%'
+          % (missing, percent(total['missing_1'], missing), percent(wrong, missing), 100 * wrong_bound,
+             100 * WRONG_TARGET))
+    print('  same-polarity candidates compared with the first word: %.2f a start, second-word disagreement of '
+          'those that pass the first word: %s' % (total['same_polarity'] / missing, histogram(total['passer_second'], 8)))
+    for record in total['wrong_locks']:
+        print('  wrong lock: run seed %d, channel sync %d, lateness %d, candidate %+d bits away, '
+              'first word %d bits, second word %d bits' % record)
+
+    misses = []
+    if not BER_RANGE[0] <= rate <= BER_RANGE[1]:
+        misses.append('bit error rate %.3g outside %.1e to %.1e' % (rate, *BER_RANGE))
+    if right < RIGHT_STARTS:
+        misses.append('%d starts locked right by 1.0, fewer than %d' % (right, RIGHT_STARTS))
+    if missing < MISSING_STARTS:
+        misses.append('%d starts without the right candidate, fewer than %d' % (missing, MISSING_STARTS))
+    if right_bound > RIGHT_TARGET:
+        misses.append('right locks lost: bound %.3f%% above %.2f%%' % (100 * right_bound, 100 * RIGHT_TARGET))
+    if wrong_bound > WRONG_TARGET:
+        misses.append('wrong locks: bound %.3f%% above %.2f%%' % (100 * wrong_bound, 100 * WRONG_TARGET))
+    for miss in misses:
+        print('MISS ' + miss)
+    print('lock figures: ' + ('FAIL' if misses else 'PASS'))
+    sys.exit(1 if misses else 0)
+
+
+if __name__ == '__main__':
+    main()
diff -ruN a/model/sqa_model.py b/model/sqa_model.py
--- a/model/sqa_model.py	2026-12-22 16:14:56.029691088 +0000
+++ b/model/sqa_model.py	2026-12-22 16:14:56.056436609 +0000
@@ -12,6 +12,7 @@
 LATENESS_LIMIT = 4096
 CANDIDATES = 5
 LOCK_LIMIT = 1
+SECOND_LIMIT = 5
 LOCK_WAIT = 2048
 
 ID_VALUE = 0x53510100
@@ -370,12 +371,7 @@
             self.buffer[word_number % BUFFER_WORDS] = value
             self.buffer_writes[word_number] = s
 
-        # corrected words taken in this step
-        if self.held is not None:
-            self.retry_lock(s)
-        while self.ecc_queue and self.ecc_queue[0][0] <= s and self.ready(s):
-            offer, word = self.ecc_queue.pop(0)
-            self.accept(word, s, offer)
+        self.take_words(s)
 
         # commit
         self.y_history = [self.y_pair] + self.y_history[:-1]
@@ -498,30 +494,38 @@
         assert step >= self.steps
         self.ecc_queue.append((step, word))
 
+    def take_words(self, s):
+        """Corrected words taken in step s."""
+        if self.held is not None:
+            self.retry_lock(s)
+        while self.ecc_queue and self.ecc_queue[0][0] <= s and self.ready(s):
+            offer, word = self.ecc_queue.pop(0)
+            self.accept(word, s, offer)
+
     def candidates(self, s):
-        """Candidates whose 32 bits are in the buffer by step s."""
+        """Candidates whose 64 bits are in the buffer by step s."""
         return [position for position, detected_step in self.syncs[-CANDIDATES:]
-                if detected_step <= s and self.buffer_word_step(position + 31) <= s]
+                if detected_step <= s and self.buffer_word_step(position + 63) <= s]
 
     def ready(self, s):
         """ecc_ready for the next corrected word in step s."""
         if not self.armed or self.overflow or self.lock_failed:
             return True
         if self.held is not None:
-            return False
+            return bool(self.held['passers']) and self.held['second'] is None
         if not self.locked:
             return bool(self.candidates(s))
         position = self.lock_position + 32 * self.word_index
         return self.buffer_word_step(position + 31) <= s
 
-    def compare_candidates(self, positions, word):
-        """Fewest disagreeing bits, the newest among equals."""
-        best = None
-        for position in positions:
-            difference = bin(self.detected_word(position) ^ word).count('1')
-            if best is None or difference <= best[0]:
-                best = (difference, position)
-        return best
+    def disagreement(self, position, word):
+        return bin(self.detected_word(position) ^ word).count('1')
+
+    def passers(self, positions, word):
+        """Candidates within LOCK_LIMIT of the first word, fewest disagreeing
+        bits first and the newest among equals."""
+        passed = [p for p in positions if self.disagreement(p, word) <= LOCK_LIMIT]
+        return sorted(passed, key=lambda p: (self.disagreement(p, word), -p))
 
     def accept(self, word, s, offer=None):
         record = {'step': s, 'offer': s if offer is None else offer, 'word': word, 'armed': self.armed}
@@ -529,46 +533,100 @@
         if not self.armed or self.overflow or self.lock_failed:
             record['action'] = 'dropped'
             return
-        if not self.locked:
+        if self.locked:
+            self.compare(word, s, record)
+            return
+        held = self.held
+        if held is None:
             usable = self.candidates(s)
             assert usable, 'no frame sync candidate for the first corrected word'
-            best = self.compare_candidates(usable, word)
+            passers = self.passers(usable, word)
             record['candidates'] = usable
-            self.held = {'word': word, 'step': s, 'tried': set(usable), 'best': best[0], 'record': record}
-            if best[0] > LOCK_LIMIT:
-                record['action'] = 'held'
-                return
-            self.lock(best, s)
-        self.compare(word, s, record)
+            record['action'] = 'provisional' if passers else 'held'
+            self.held = {'first': word, 'step': s, 'record': record, 'tried': set(usable),
+                         'best': min(self.disagreement(p, word) for p in usable), 'passers': passers,
+                         'kept': not passers, 'second': None, 'best_second': 63}
+            return
+
+        # second word against the passers of the first that the store still holds
+        held['second'] = word
+        held['second_step'] = s
+        held['second_record'] = record
+        record['action'] = 'held'
+        stored = [position for position, _ in self.syncs[-CANDIDATES:]]
+        passers = [p for p in held['passers'] if p in stored]
+        held['passers'] = []
+        if self.confirm(passers, s):
+            return
+        if s - held['step'] > LOCK_WAIT:
+            self.fail(s)
+        else:
+            self.retry_lock(s)
 
     def retry_lock(self, s):
-        """The held first word against each candidate that is written later."""
+        """Kept words against each candidate that is written later."""
         held = self.held
+        if held['passers']:
+            return
         new = [p for p in self.candidates(s) if p not in held['tried']]
         if new:
             held['tried'].update(new)
-            best = self.compare_candidates(new, held['word'])
-            held['best'] = min(held['best'], best[0])
-            if best[0] <= LOCK_LIMIT:
-                record = held['record']
-                record['candidates'] = record['candidates'] + new
-                record['locked_step'] = s
-                self.lock(best, held['step'])
-                self.compare(held['word'], held['step'], record)
+            held['record']['candidates'] = held['record']['candidates'] + new
+            held['best'] = min([held['best']] + [self.disagreement(p, held['first']) for p in new])
+            passers = self.passers(new, held['first'])
+            if passers and held['second'] is None:
+                held['passers'] = passers
+                return
+            if self.confirm(passers, s):
                 return
         if s - held['step'] >= LOCK_WAIT:
-            self.lock_failed = True
-            self.error_lock = held['best']
-            self.held = None
-            self.ecc_log.append({'step': s, 'action': 'lock failed', 'best': self.error_lock})
+            self.fail(s)
 
-    def lock(self, best, s):
+    def confirm(self, passers, s):
+        """The second word against the passers in order. The first within
+        SECOND_LIMIT locks."""
+        held = self.held
+        for position in passers:
+            difference = self.disagreement(position + 32, held['second'])
+            held['best_second'] = min(held['best_second'], difference)
+            if difference <= SECOND_LIMIT:
+                self.lock(position, s)
+                return True
+        return False
+
+    def fail(self, s):
+        held = self.held
+        self.lock_failed = True
+        self.error_lock = held['best'] | (held['best_second'] << 8)
+        self.held = None
+        self.ecc_log.append({'step': s, 'action': 'lock failed', 'best': held['best'],
+                             'best_second': held['best_second']})
+
+    def lock(self, position, s):
+        held = self.held
         self.held = None
         self.locked = True
-        self.lock_position = best[1]
-        self.error_lock = best[0]
+        self.lock_position = position
+        self.error_lock = (self.disagreement(position, held['first'])
+                           | (self.disagreement(position + 32, held['second']) << 8))
         self.word_index = 0
         self.run_value = None
+        first = held['record']
+        second = held['second_record']
+        if held['kept']:
+            first['locked_step'] = s
+
+        # both lock words are in time, or neither is counted
+        words = ((first, held['step'], position), (second, held['second_step'], position + 32))
+        if any(step - self.buffer_word_step(p + 31) > LATENESS_LIMIT for _, step, p in words):
+            for record, step, p in words:
+                record['position'] = p
+                record['lateness'] = step - self.buffer_word_step(p + 31)
+                record['action'] = 'overflow'
+            self.overflow = True
+            return
+        self.compare(held['first'], held['step'], first)
+        self.compare(held['second'], held['second_step'], second)
 
     def compare(self, word, s, record):
         position = self.lock_position + 32 * self.word_index
