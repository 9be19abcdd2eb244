--- a/model/scm_model.py
+++ b/model/scm_model.py
@@ -1,3 +1,5 @@
+import bisect
+
 # SIZES
 SIZE = 8                 # matrix rows and columns
 WORDS = 32               # words per matrix
@@ -205,3 +207,127 @@
             position, receive_loaded, transmit_loaded, _ = advance_position(
                 position, step, receive_loaded, transmit_loaded, transmit_started)
     return sequence
+
+
+# GAIN PORT
+# Edges count from edge 0 of the core reset release. A hold edge repeats the step of the edge
+# before it, and hold_edges is a sorted list.
+FIRST_TAKE = 3           # gain_ready rises at edge 2
+FIRST_READ = 4           # R(0) of the first sweep
+LATE_STEPS = 33          # word 0 of tap n waits from step T - 33 of tap n - 1
+
+
+def tap_steps(columns):
+    if columns not in (1, 2, 4):
+        raise ValueError(f"COLUMNS {columns} is not 1, 2 or 4")
+    return 512 // columns
+
+
+def check_holds(hold_edges):
+    hold_edges = sorted(set(hold_edges))
+    if hold_edges and hold_edges[0] <= FIRST_READ:
+        raise ValueError(f"hold edge {hold_edges[0]} comes before a step to repeat")
+    return hold_edges
+
+
+def reader_step(edge, columns, hold_edges):
+    """Tap, step and hold flag of the gain read at an edge, or None before R(0)."""
+    earlier_holds = bisect.bisect_left(hold_edges, edge)
+    hold = earlier_holds < len(hold_edges) and hold_edges[earlier_holds] == edge
+    issued = edge - FIRST_READ - earlier_holds - hold
+    if issued < 0:
+        return None
+    steps = tap_steps(columns)
+    return issued // steps % TAPS, issued % steps, hold
+
+
+def write_allowed(edge, address, columns, hold_edges):
+    reading = reader_step(edge, columns, hold_edges)
+    if reading is None:
+        return True
+    read_tap, step, hold = reading
+    tap = address >> 5
+    bank_read = hold or columns == 4 or step % 2 == 0
+    if read_tap == tap or (read_tap % 4 == tap % 4 and bank_read):
+        return False
+    late = step >= tap_steps(columns) - LATE_STEPS
+    return not (address & 0x1F == 0 and read_tap == (tap - 1) % TAPS and late)
+
+
+def write_edge(edge, address, last_write, columns, hold_edges):
+    write = max(edge, last_write) + 1
+    while not write_allowed(write, address, columns, hold_edges):
+        write += 1
+    return write
+
+
+def gain_ready(edge, taken, writes):
+    """gain_ready as sampled at an edge, from the words taken before it and their write edges."""
+    if edge < FIRST_TAKE:
+        return False
+    waiting = [write for (taken_edge, _), write in zip(taken, writes) if taken_edge <= edge - 2]
+    return not waiting or waiting[-1] <= edge - 1
+
+
+def gain_takes(columns, hold_edges, offers):
+    """Edges at which the port takes offered words.
+
+    offers lists (edge, gain_addr) in order. Each word is offered from its edge, or from the
+    edge after the word before it was taken, until it is taken. Returns (edge, gain_addr) pairs.
+    """
+    hold_edges = check_holds(hold_edges)
+    taken = []
+    writes = []
+    for edge, address in offers:
+        if taken:
+            edge = max(edge, taken[-1][0] + 1)
+        while not gain_ready(edge, taken, writes):
+            edge += 1
+        writes.append(write_edge(edge, address, writes[-1] if writes else 0, columns, hold_edges))
+        taken.append((edge, address))
+    return taken
+
+
+def gain_writes(columns, hold_edges, taken):
+    """Write edge of each word taken, and the edges at which HELD_WORDS counts.
+
+    taken lists (edge, gain_addr) in the order taken. A word is held, and counts at t + 2, when
+    it is taken at t and not written at t + 1.
+    """
+    hold_edges = check_holds(hold_edges)
+    writes = []
+    for number, (edge, address) in enumerate(taken):
+        if number and edge <= taken[number - 1][0]:
+            raise ValueError(f"word {number} is not taken after the word before it")
+        if not gain_ready(edge, taken[:number], writes):
+            raise ValueError(f"word {number} is taken at edge {edge} with gain_ready low")
+        writes.append(write_edge(edge, address, writes[-1] if writes else 0, columns, hold_edges))
+    counts = [edge + 2 for (edge, _), write in zip(taken, writes) if write > edge + 1]
+    return writes, counts
+
+
+# HELD WORDS
+HELD_LIMIT = 0xFFFF
+
+
+def held_words(edges, count_edges, clear_edges=(), reset_edges=(), value=0):
+    """HELD_WORDS after each of the edges, from value before the first.
+
+    A read with access edge e returns the value after edge e - 1. The core reset is given by
+    the edges at which it is sampled. It lasts at least two edges, so the counts of words taken
+    before it fall inside it and are lost.
+    """
+    count_edges = set(count_edges)
+    clear_edges = set(clear_edges)
+    reset_edges = set(reset_edges)
+    values = {}
+    for edge in edges:
+        if edge in reset_edges:
+            value = 0
+        else:
+            if edge in clear_edges:
+                value = 0
+            if edge in count_edges:
+                value = min(value + 1, HELD_LIMIT)
+        values[edge] = value
+    return values
--- a/model/test_scm_model.py
+++ b/model/test_scm_model.py
@@ -263,3 +263,218 @@
     for case in CASE_NAMES:
         for path in sorted((tmp_path / case).iterdir()):
             assert path.read_bytes() == (CASES / case / path.name).read_bytes(), f"{case}/{path.name} is stale"
+
+
+# GAIN PORT
+def burst(tap, edge):
+    return [(edge, tap << 5 | word) for word in range(32)]
+
+
+def burst_writes(tap, edge, columns=2, hold_edges=()):
+    taken = model.gain_takes(columns, hold_edges, burst(tap, edge))
+    writes, counts = model.gain_writes(columns, hold_edges, taken)
+    return [take for take, _ in taken], writes, counts
+
+
+def test_burst_meets_bank_reads():
+    # Tap 0 reads bank 0 at every even edge from 4 to 258.
+    taken, writes, counts = burst_writes(4, 50)
+    assert taken[:6] == [50, 51, 52, 56, 57, 58]
+    assert writes == list(range(51, 114, 2))
+    assert counts == [edge for first in range(53, 108, 6) for edge in (first, first + 1)] + [113]
+    assert len(counts) == 21
+
+
+def test_burst_in_own_window():
+    taken, writes, counts = burst_writes(2, 600)
+    assert taken[:3] == [600, 601, 774]
+    assert writes[:3] == [772, 773, 775]
+    assert counts == [602, 603]
+
+
+def test_word_zero_limit():
+    # R(5) = 1284, so word 0 of tap 5 may be written up to edge 1250.
+    taken, writes, counts = burst_writes(5, 1255)
+    assert taken[:3] == [1255, 1256, 1542]
+    assert writes[:3] == [1540, 1541, 1543]
+    assert counts == [1257, 1258]
+
+    taken, writes, counts = burst_writes(5, 1249)
+    assert writes[0] == 1250 and writes[-1] == 1281
+    assert counts == []
+
+    taken, writes, counts = burst_writes(5, 1250)
+    assert writes[0] == 1540
+    assert counts == [1252, 1253]
+
+
+def test_hold_moves_reader_steps():
+    address = 4 << 5 | 1
+    assert model.gain_writes(2, [], [(150, address)]) == ([151], [])
+    assert model.gain_writes(2, [], [(151, address)]) == ([153], [153])
+    assert model.gain_writes(2, [100], [(150, address)]) == ([152], [152])
+    assert model.gain_writes(2, [100], [(151, address)]) == ([152], [])
+
+    # Edge 102 repeats odd step 97, and the bank still counts as busy.
+    assert model.gain_writes(2, [102], [(101, address)]) == ([104], [103])
+
+    # A hold in tap 3 moves R(5) to 1285 and the word-0 limit to edge 1251.
+    taken, writes, counts = burst_writes(5, 1250, hold_edges=[1000])
+    assert writes[0] == 1251 and counts == []
+
+
+def test_bank_reads_by_columns():
+    address = 4 << 5 | 1
+    assert model.gain_writes(4, [], [(50, address)]) == ([132], [52])
+    assert model.gain_writes(1, [], [(50, address)]) == ([51], [])
+    assert model.gain_writes(1, [], [(51, address)]) == ([53], [53])
+    with pytest.raises(ValueError):
+        model.gain_writes(3, [], [(50, address)])
+
+
+def test_takes_follow_gain_ready():
+    with pytest.raises(ValueError):
+        model.gain_writes(2, [], [(2, 0)])
+    with pytest.raises(ValueError):
+        model.gain_writes(2, [], [(50, 4 << 5), (51, 4 << 5 | 1), (52, 4 << 5 | 2), (53, 4 << 5 | 3)])
+    with pytest.raises(ValueError):
+        model.gain_writes(2, [], [(60, 4 << 5), (60, 4 << 5 | 1)])
+    with pytest.raises(ValueError):
+        model.gain_writes(2, [4], [(60, 4 << 5)])
+    assert model.gain_writes(2, [], [(3, 0)]) == ([260], [5])
+
+
+# HELD WORDS
+def test_clear_keeps_count_of_its_edge():
+    counts = [53, 54, 59, 60]
+    values = model.held_words(range(50, 62), counts, clear_edges=[59])
+    assert (values[58], values[59], values[60]) == (2, 1, 2)
+    values = model.held_words(range(50, 62), counts, clear_edges=[58])
+    assert (values[57], values[58], values[59], values[60]) == (2, 0, 1, 2)
+
+    # A read at edge 59 returns the count without the word of edge 59.
+    values = model.held_words(range(50, 62), counts)
+    assert (values[58], values[59]) == (2, 3)
+
+
+def test_saturation():
+    values = model.held_words(range(53, 61), [53, 54, 59, 60], clear_edges=[57], value=0xFFFE)
+    assert (values[53], values[54], values[56]) == (0xFFFF, 0xFFFF, 0xFFFF)
+    assert (values[57], values[59], values[60]) == (0, 1, 2)
+
+    values = model.held_words(range(1, 0x10003), range(1, 0x10003))
+    assert values[0xFFFE] == 0xFFFE and values[0xFFFF] == 0xFFFF and values[0x10002] == 0xFFFF
+
+
+def test_core_reset_mid_burst():
+    # After edge 58 both port registers hold a word and the count is 2. The core is in reset
+    # from edge 59 to the new edge 1, and the new edge 0 is edge 67 of the old count, so the
+    # counts due at 59 and 60 are lost.
+    taken = model.gain_takes(2, [], burst(4, 50))
+    taken = [(edge, address) for edge, address in taken if edge < 59]
+    writes, counts = model.gain_writes(2, [], taken)
+    assert counts == [53, 54, 59, 60]
+
+    restart = 67
+    later_writes, later_counts = model.gain_writes(2, [], [(3, 0)])
+    assert later_writes == [260] and later_counts == [5]
+
+    values = model.held_words(range(50, restart + 10), counts + [restart + edge for edge in later_counts],
+                              reset_edges=range(59, restart + 2))
+    assert values[58] == 2
+    assert all(values[edge] == 0 for edge in range(59, restart + 5))
+    assert values[restart + 5] == 1
+
+
+# PLAIN PORT
+# A cycle model of the input and holding registers, with the reader stepped edge by edge.
+def plain_reader(columns, hold_edges, last_edge):
+    steps = 512 // columns
+    reads = {}
+    tap, step = 0, -1
+    for edge in range(4, last_edge + 1):
+        hold = edge in hold_edges
+        if not hold:
+            step += 1
+            if step == steps:
+                tap, step = (tap + 1) % 32, 0
+        reads[edge] = (tap, step, hold)
+    return reads
+
+
+def plain_free(reads, columns, edge, address):
+    if edge not in reads:
+        return True
+    read_tap, step, hold = reads[edge]
+    tap = address >> 5
+    if read_tap == tap:
+        return False
+    if read_tap % 4 == tap % 4 and (hold or columns == 4 or step % 2 == 0):
+        return False
+    return not (address % 32 == 0 and read_tap == (tap - 1) % 32 and step >= 512 // columns - 33)
+
+
+def plain_port(columns, hold_edges, offers, last_edge):
+    reads = plain_reader(columns, hold_edges, last_edge)
+    input_word = waiting_word = None
+    ready = False
+    offered = 0
+    offer_edge = 0
+    taken, writes, counts = [], [], []
+    for edge in range(2, last_edge + 1):
+        candidate = waiting_word or input_word
+        grant = candidate is not None and plain_free(reads, columns, edge, candidate[1])
+        if grant:
+            writes.append(edge)
+        if input_word is not None and input_word[0] == edge - 1 and not (grant and candidate is input_word):
+            counts.append(edge + 1)
+
+        if waiting_word is not None:
+            if grant:
+                waiting_word, input_word = input_word, None
+        elif input_word is not None and not grant:
+            waiting_word = input_word
+        elif grant:
+            input_word = None
+
+        # A ready port has passed its input word on, so it always loads the port's value.
+        if ready:
+            input_word = None
+            if offered < len(offers) and edge >= max(offers[offered][0], offer_edge):
+                input_word = (edge, offers[offered][1])
+                taken.append(input_word)
+                offered += 1
+                offer_edge = edge + 1
+        ready = waiting_word is None
+    return taken, writes, counts
+
+
+def random_offers(rng, columns):
+    # Bursts aim at the tap being read, the next one and its bank, to reach every rule.
+    steps = 512 // columns
+    offers = []
+    edge = rng.randrange(3, 600)
+    for _ in range(rng.randrange(1, 5)):
+        reading = (edge - 4) // steps
+        if rng.random() < 0.3:
+            edge = max(edge, 4 + (reading + 1) * steps - rng.randrange(30, 40))
+        tap = (reading + rng.choice((0, 1, 1, 4, rng.randrange(32)))) % 32
+        words = range(32) if rng.random() < 0.7 else sorted(rng.sample(range(32), rng.randrange(1, 32)))
+        for word in words:
+            if rng.random() < 0.05:
+                edge += rng.randrange(1, 40)
+            offers.append((edge, tap << 5 | word))
+        edge += rng.randrange(0, 500)
+    return offers
+
+
+def test_model_matches_plain_port():
+    rng = random.Random(21)
+    for run in range(100):
+        columns = rng.choice((1, 2, 4))
+        hold_edges = sorted(rng.sample(range(5, 3000), rng.randrange(0, 600)))
+        offers = random_offers(rng, columns)
+        taken = model.gain_takes(columns, hold_edges, offers)
+        writes, counts = model.gain_writes(columns, hold_edges, taken)
+        last_edge = writes[-1] + 2
+        assert plain_port(columns, set(hold_edges), offers, last_edge) == (taken, writes, counts), run
