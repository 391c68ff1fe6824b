--- a/model/sched_model.py
+++ b/model/sched_model.py
@@ -167,7 +167,7 @@
 UNKNOWN = "unknown"
 
 SwapRecord = collections.namedtuple(
-    "SwapRecord", "cycle retime write_end burst_end old_twr old_twtr_l")
+    "SwapRecord", "cycle retime write_end burst_end old_twr old_twtr_l new_twtr_l")
 
 
 class Bank:
@@ -281,12 +281,15 @@
                     return "retime-burst", (f"{name} data starts in cycle {cycle + latency}, before "
                                             f"the last burst before the swap in cycle "
                                             f"{record.cycle} ends in cycle {record.burst_end}")
+                # Interface, Write-to-read turnaround across a re-time: the larger tWTR_L of
+                # the old and the new table, for a RD to any bank group.
                 if kind == RD and record.write_end is not None:
-                    hold = record.write_end + record.old_twtr_l
+                    hold = record.write_end + max(record.old_twtr_l, record.new_twtr_l)
                     if cycle < hold:
                         return "retime-tWTR", (f"RD before cycle {hold}, the end of the last write "
                                                f"burst before the swap in cycle {record.cycle} "
-                                               f"plus the old tWTR_L")
+                                               f"plus the larger tWTR_L of the old and the new "
+                                               f"table")
             if kind == RD and self.outstanding(cycle) >= LOG_DEPTH:
                 return "log", f"RD while {LOG_DEPTH} reads wait for their notice"
             start = cycle + latency
@@ -334,10 +337,10 @@
             self.burst_end = max(self.burst_end or 0, start + BL)
             self.write_end = max(self.write_end or 0, start + BL)
 
-    def swap(self, cycle, old, retime):
+    def swap(self, cycle, old, new, retime):
         self.swaps = [record for record in self.swaps if record.cycle > cycle - 1024]
         self.swaps.append(SwapRecord(cycle, retime, self.write_end, self.burst_end,
-                                     old.tWR, old.tWTR_L))
+                                     old.tWR, old.tWTR_L, new.tWTR_L))
 
 
 # TRACE FORMAT
@@ -563,6 +566,7 @@
         if state == self.active:
             raise RuleError(cycle, "fence", f"swap to the active state {state}")
         old = self.registers.timing(self.active)
+        new = self.registers.timing(state)
         retime = fence_kind(self.active, state) == "retime"
         if not retime:
             for channel in self.channels:
@@ -571,7 +575,7 @@
                                     f"channel {channel.index}: swap for a power state change "
                                     f"while a burst is in flight")
         for channel in self.channels:
-            channel.swap(cycle, old, retime)
+            channel.swap(cycle, old, new, retime)
         self.active = state
 
     def accept_event(self, cycle, data):
@@ -904,9 +908,10 @@
 
     def swap(self, cycle, state):
         old = self.timing()
+        new = self.registers.timing(state)
         retime = fence_kind(self.active, state) == "retime"
         for channel in self.channels:
-            channel.swap(cycle, old, retime)
+            channel.swap(cycle, old, new, retime)
         self.last_left = self.active
         self.active = state
         self.swapped = True
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -292,6 +292,89 @@
     assert new_reads and min(new_reads) + 12 >= old_end
 
 
+# WRITE-TO-READ TURNAROUND ACROSS A RE-TIME
+# Interface, Write-to-read turnaround across a re-time: after a re-time a RD to any bank
+# group waits until the larger tWTR_L of the old and the new table has passed after the end of
+# the last write burst issued before the swap (its cycle + old WL + BL).
+def retime_after_writes(state, registers, mode):
+    """Four writes to bank group 0 of channel 0 and reads behind them, mostly to the other
+    bank groups, with a re-time to MODE raised once the writes have issued, so that the reads
+    are due just after the swap. Returns the scheduler, its trace, and the hold's bound and
+    first RD after the swap, worked out from the trace."""
+    trace = io.StringIO()
+    scheduler = Scheduler(trace=trace, state=state)
+
+    def send(packet):
+        while not scheduler.step(packet):
+            pass
+
+    for register, value in registers:
+        send(config_packet(register, value))
+    for group in range(4):
+        send(request_packet(OP_READ, 100 + group, make_address(0, group, 0, 5, 0)))
+    scheduler.run_until_idle()
+    for index in range(4):
+        send(request_packet(OP_WRITE, index, make_address(0, 0, 0, 5, 1 + index)))
+    for index in range(6):
+        send(request_packet(OP_READ, 10 + index, make_address(0, 1 + index % 3, 0, 5, 8 + index)))
+    send(request_packet(OP_READ, 20, make_address(0, 0, 0, 5, 16)))
+    while sum(1 for entry, _ in scheduler.issued if entry.write) < 4:
+        scheduler.step()
+    while not scheduler.ack:
+        scheduler.step(None, 1, mode)
+    scheduler.step(None, 1, mode)
+    scheduler.run_until_idle()
+    scheduler.emit(scheduler.cycle, "end")
+    lines = trace.getvalue().splitlines()
+    old = scheduler.registers.timing(state)
+    new = scheduler.registers.timing(mode)
+    swap = [int(line.split()[0]) for line in lines if line.split()[1] == "swap"][-1]
+    writes = [cycle for cycle, command in commands(lines) if command.kind == WR and cycle < swap]
+    reads = [(cycle, command) for cycle, command in commands(lines) if command.kind == RD and
+             cycle > swap]
+    assert scheduler.active == mode and len(writes) == 4 and len(reads) == 7
+    hold = writes[-1] + old.WL + 4 + max(old.tWTR_L, new.tWTR_L)
+    return scheduler, lines, hold, reads[0]
+
+
+def check_retime_hold(state, registers, mode, old_twtr, new_twtr):
+    scheduler, lines, hold, (first, read) = retime_after_writes(state, registers, mode)
+    old = scheduler.registers.timing(state)
+    new = scheduler.registers.timing(mode)
+    assert (old.tWTR_L, new.tWTR_L) == (old_twtr, new_twtr)
+    # The model's schedule meets the revised rule, and the hold alone sets the first RD,
+    # which goes to another bank group than the writes.
+    check_trace(lines)
+    assert first == hold, f"first RD after the swap in cycle {first}, the hold ends in {hold}"
+    assert read.bank >> 2 != 0
+    # The checker refuses that RD one cycle earlier.
+    early = [line for line in lines if int(line.split()[0]) < hold]
+    assert not any(cycle == hold - 1 for cycle, _ in commands(early))
+    early.append(f"{hold - 1} 0 dfi "
+                 f"{encode_command(RD, read.bank, column=read.column, ident=read.ident):010x}")
+    try:
+        check_trace(early)
+    except RuleError as error:
+        assert error.rule == "retime-tWTR", str(error)
+        assert error.cycle == hold - 1, str(error)
+        return
+    raise AssertionError(f"a RD in cycle {hold - 1}, one before the re-time hold, passed")
+
+
+def test_retime_twtr_new_longer():
+    # PAM3 to NRZ with NRZ tWTR_L 20 against PAM3's 8: held to the new value
+    check_retime_hold(0, [(0x2A, 20)], 2, 8, 20)
+
+
+def test_retime_twtr_old_longer():
+    # PAM3 to NRZ with PAM3 tWTR_L 20 against NRZ's 6: held to the old value
+    check_retime_hold(0, [(0x0A, 20)], 2, 20, 6)
+
+
+def test_retime_twtr_nrz_to_pam3():
+    # NRZ to PAM3 with PAM3 tWTR_L 20 against NRZ's 6: held to the new value as well
+    check_retime_hold(2, [(0x0A, 20)], 0, 6, 20)
+
 # DIRECTED CASES
 def directed_runs(name):
     with open(os.path.join(DIRECTED, name)) as handle:
