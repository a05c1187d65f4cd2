--- a/model/README.rst
+++ b/model/README.rst
@@ -49,12 +49,17 @@
      - result
    * - ``SearcherModel(num_corr=128, state=None)``
      - a model with a fresh ``BlockState`` (or the one given)
-   * - ``write(address, data)``
-     - True when the register write is accepted
-   * - ``read(address)``
+   * - ``write(address, data, busy=False)``
+     - True when the register write is accepted. A write that the register
+       file refuses (a read-only register or window, or ``CELL`` while
+       ``busy``) sets ``STATUS.refused``, and one to an unaligned or
+       unmapped address changes nothing. A ``STATUS`` write is accepted and
+       clears the flag where bit 6 is 1.
+   * - ``read(address, busy=False)``
      - ``(ok, value, mask)``, where ``mask`` clears the bits that the model
        cannot predict (link state, cycle counts, RAM words that no step has
-       written since reset)
+       written since reset). A window read while ``busy`` is refused and
+       sets ``STATUS.refused``.
    * - ``run_gap(words, stamp)``
      - runs one gap on the capture words from the stamp chip on (2,816, or
        256 for a short capture) with the ``CTRL`` value in force, and
@@ -69,7 +74,8 @@
 cell list with the paths and filtered RSCP of each entry, the slot-timing
 mantissas, exponent, halving and clear flags, the last peak, the CG words,
 ``cg_seen`` and the slots written since reset, the code-group decision, the
-gap sequence number, the last stamp and RSSI, and the capture buffer. A test can build one by hand and pass it to
+gap sequence number, the refused-transfer flag, the last stamp and RSSI, and
+the capture buffer. A test can build one by hand and pass it to
 ``SearcherModel`` to start from any state.
 
 The pass schedule is computed for the given ``NUM_CORR``, and each consumer
--- a/model/srch_model.py
+++ b/model/srch_model.py
@@ -57,12 +57,38 @@
 CTRL_RESTART = 1 << 31
 CTRL_STORED = 0x001F1F1F
 
+STATUS_BUSY = 1 << 0
+STATUS_CAPTURING = 1 << 1
+STATUS_SEARCHING = 1 << 2
+STATUS_REFUSED = 1 << 6
+
 DONE_MASK = 0xFFFFFFFF_00000000
 FULL_MASK = 0xFFFFFFFF_FFFFFFFF
 
 U32 = 2**32 - 1
 
 
+def mapped(address):
+    """True for a word address of the register map, which the port carries to the register file."""
+    if address % 4:
+        return False
+    if address < ADDR_LANE_STATUS + 16:
+        return True
+    if ADDR_CELL <= address < ADDR_CELL + 4 * CELLS or ADDR_CELL_RSCP <= address < ADDR_CELL_RSCP + 4 * CELLS:
+        return True
+    if ADDR_CELL_PATH <= address < ADDR_CELL_PATH + PATH_STRIDE * CELLS:
+        return (address - ADDR_CELL_PATH) % PATH_STRIDE < 4 * PATH_WORDS
+    return window(address)
+
+
+def window(address):
+    """True for an address in CELL_PATH, CAPTURE, CG or ST, which the host may not read while busy."""
+    return (ADDR_CELL_PATH <= address < ADDR_CELL_PATH + PATH_STRIDE * CELLS
+            or ADDR_CAPTURE <= address < ADDR_CAPTURE + 4 * CAPTURE_WORDS
+            or ADDR_CG <= address < ADDR_CG + 4 * CG_READABLE
+            or ADDR_ST <= address < ADDR_ST + 4 * ST_WORDS)
+
+
 def ctrl_value(enable=True, st=False, cg=False, sc=False, ps=False, st_exp_init=0, cg_shift=0,
                short_capture=False, restart=False):
     value = int(enable) | int(st) << 1 | int(cg) << 2 | int(sc) << 3 | int(ps) << 4
@@ -262,6 +288,7 @@
     shift: int = 0
     decision_pos: int = 0
     gap_sequence: int = 0
+    refused: bool = False
     stamp: int = 0
     rssi_total: int = 0
     capture: np.ndarray = field(default_factory=lambda: np.zeros(CAPTURE_WORDS, dtype=np.uint32))
@@ -285,7 +312,9 @@
 
     # register file
 
-    def write(self, address, data):
+    def write(self, address, data, busy=False):
+        """True when the write is accepted. The register file's refusal of a mapped word sets STATUS.refused,
+        and the port's refusal of any other address changes nothing."""
         state = self.state
         if address == ADDR_CTRL:
             state.ctrl = data & CTRL_STORED
@@ -296,24 +325,35 @@
                 state.cg_seen = 0
                 state.decision_valid = False
             return True
-        if ADDR_CELL <= address < ADDR_CELL + 4 * CELLS and address % 4 == 0:
+        if ADDR_CELL <= address < ADDR_CELL + 4 * CELLS and address % 4 == 0 and not busy:
             cell = state.cells[(address - ADDR_CELL) // 4]
             cell.entry = data & 0x07FFFFFF
             cell.clear()
             return True
+        if address == ADDR_STATUS:
+            if data & STATUS_REFUSED:
+                state.refused = False
+            return True
+        if mapped(address):
+            state.refused = True
         return False
 
-    def read(self, address):
+    def read(self, address, busy=False):
         """(ok, value, mask) of a host read; mask clears bits the model cannot predict."""
         state = self.state
         if address % 4:
             return False, 0, 0
+        if busy and mapped(address) and window(address):
+            state.refused = True
+            return False, 0, 0
         if address == ADDR_ID:
             return True, ID_VALUE, U32
         if address == ADDR_CTRL:
             return True, state.ctrl, U32
         if address == ADDR_STATUS:
-            value = int(state.decision_valid) << 5 | state.cg_seen << 16
+            value = int(state.decision_valid) << 5 | int(state.refused) << 6 | state.cg_seen << 16
+            if busy:
+                return True, value | STATUS_BUSY, U32 & ~0x18 & ~(STATUS_CAPTURING | STATUS_SEARCHING)
             return True, value, U32 & ~0x18
         if address == ADDR_ST_STATE:
             value = state.st_exp | state.st_halve << 5 | state.peak_pos << 8 | state.peak_m << 24
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -183,7 +183,7 @@
     model = srch.SearcherModel()
     assert model.read(srch.ADDR_ID)[1] == srch.ID_VALUE
     assert not model.write(srch.ADDR_ID, 0)
-    assert not model.write(srch.ADDR_STATUS, 0)
+    assert model.write(srch.ADDR_STATUS, 0)
     assert not model.read(0x0700)[0]
     assert not model.read(srch.ADDR_CELL_PATH + 16)[0]
     assert not model.read(srch.ADDR_CG + 4 * 240)[0]
@@ -198,6 +198,53 @@
     assert model.state.cells[3].filter_valid == 0
 
 
+def test_refused_flag():
+    model = srch.SearcherModel()
+    state = model.state
+
+    def refused():
+        ok, value, mask = model.read(srch.ADDR_STATUS)
+        assert ok and mask & srch.STATUS_REFUSED
+        return bool(value & srch.STATUS_REFUSED)
+
+    # the register file's refusals set it
+    read_only = [srch.ADDR_ID, srch.ADDR_ST_STATE, srch.ADDR_CG_RESULT, srch.ADDR_SEARCH_CYCLES, srch.ADDR_GAP_INFO,
+                 srch.ADDR_RSSI, srch.ADDR_LANE_STATUS + 12, srch.ADDR_CELL_RSCP + 8, srch.ADDR_CELL_PATH + 0x3EC,
+                 srch.ADDR_CAPTURE + 0x2FFC, srch.ADDR_CG + 0x3BC, srch.ADDR_ST + 0x13FC]
+    for address in read_only:
+        assert not refused()
+        assert not model.write(address, 0xFFFFFFFF)
+        assert refused()
+        assert model.write(srch.ADDR_STATUS, srch.STATUS_REFUSED)
+    assert not model.write(srch.ADDR_CELL + 4, 1, busy=True)
+    assert state.cells[1].entry == 0 and refused()
+    assert model.write(srch.ADDR_STATUS, srch.STATUS_REFUSED)
+    for address in (srch.ADDR_CELL_PATH, srch.ADDR_CAPTURE, srch.ADDR_CG, srch.ADDR_ST):
+        assert not model.read(address, busy=True)[0]
+        assert refused()
+        assert model.write(srch.ADDR_STATUS, srch.STATUS_REFUSED)
+
+    # reads while busy outside the windows, and refusals by the port, leave it
+    assert model.read(srch.ADDR_CELL, busy=True)[0] and model.read(srch.ADDR_CELL_RSCP, busy=True)[0]
+    assert model.read(srch.ADDR_STATUS, busy=True)[1] & srch.STATUS_BUSY
+    for address in (srch.ADDR_ID + 1, srch.ADDR_STATUS + 2, 0x0030, 0x0310, 0x73C0, 0x9400, 0xFFFC):
+        assert not model.write(address, 0xFFFFFFFF)
+        assert not model.read(address, busy=True)[0]
+    assert not refused()
+
+    # a STATUS write clears it where bit 6 is 1 and changes nothing else
+    state.decision_valid = True
+    assert not model.write(srch.ADDR_ID, 0)
+    before = model.read(srch.ADDR_STATUS)[1]
+    assert model.write(srch.ADDR_STATUS, ~srch.STATUS_REFUSED & srch.U32)
+    assert model.read(srch.ADDR_STATUS)[1] == before
+    assert not model.write(srch.ADDR_STATUS + 1, srch.U32)
+    assert refused()
+    assert model.write(srch.ADDR_STATUS, srch.U32)
+    assert model.read(srch.ADDR_STATUS)[1] == before & ~srch.STATUS_REFUSED
+    assert model.read(srch.ADDR_STATUS)[1] & 1 << 5
+
+
 def test_ram_windows():
     model = srch.SearcherModel()
     state = model.state
