#!/usr/bin/env python3
import argparse
import collections
import io
import random
import sys

# SIZES
BL = 4
CHANNELS = 4
GROUPS = 4
BANKS = 16
WINDOW_DEPTH = 4
QUEUE_DEPTH = 32 + WINDOW_DEPTH
SKID_DEPTH = 2
LOG_DEPTH = 32
SPAN_LIMIT = 127
STOP_DELAY = 4

# PACKETS
OP_READ = 0
OP_WRITE = 1
OP_CONFIG = 2
OP_RESERVED = 3

Address = collections.namedtuple("Address", "channel group column bank row")
Packet = collections.namedtuple("Packet", "op ident qos address register value")


def map_address(address):
    return Address(channel=(address >> 5) & 3,
                   group=(address >> 7) & 3,
                   column=(address >> 9) & 63,
                   bank=(address >> 15) & 3,
                   row=(address >> 17) & 0x7FFF)


def make_address(channel, group, bank, row, column):
    return channel << 5 | group << 7 | column << 9 | bank << 15 | row << 17


def decode_packet(data):
    return Packet(op=(data >> 94) & 3,
                  ident=(data >> 82) & 0xFFF,
                  qos=(data >> 80) & 3,
                  address=data & (1 << 40) - 1,
                  register=(data >> 8) & 0x7F,
                  value=data & 0xFF)


def request_packet(op, ident, address, qos=0):
    return op << 94 | (ident & 0xFFF) << 82 | qos << 80 | address


def config_packet(register, value):
    return OP_CONFIG << 94 | register << 8 | value


# REGISTERS
PARAMETERS = ("tRCD", "tRP", "tRAS", "tRC", "tRRD_S", "tRRD_L", "tFAW", "tCCD_S",
              "tCCD_L", "tWTR_S", "tWTR_L", "tRTW", "tRTP", "tWR", "RL", "WL")
LEAST = (2, 2, 2, 2, 2, 2, 2, 4, 4, 2, 2, 2, 2, 2, 8, 8)
RESET_TABLES = (
    (12, 12, 28, 40, 4, 6, 16, 4, 6, 4, 8, 12, 4, 12, 16, 10),   # PAM3 normal
    (14, 14, 32, 46, 4, 6, 20, 4, 6, 5, 9, 14, 5, 14, 20, 12),   # PAM3 low power
    (10, 10, 24, 34, 4, 5, 16, 4, 5, 3, 6, 10, 4, 10, 12, 8),    # NRZ normal
    (12, 12, 28, 40, 4, 6, 20, 4, 6, 4, 8, 12, 5, 12, 16, 10),   # NRZ low power
)
STATE_NAMES = ("PAM3 normal", "PAM3 low power", "NRZ normal", "NRZ low power")
URGENCY_RESET = (255, 128, 64, 16)
LOW_POWER = 1
NRZ = 2

Timing = collections.namedtuple("Timing", PARAMETERS)


def parameter_index(name):
    if name.isdigit():
        index = int(name)
        if index < len(PARAMETERS):
            return index
        raise ValueError(f"parameter index {name}")
    for index, parameter in enumerate(PARAMETERS):
        if parameter.lower() == name.lower():
            return index
    raise ValueError(f"unknown parameter {name}")


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.tables = [list(table) for table in RESET_TABLES]
        self.urgency = list(URGENCY_RESET)

    def write(self, register, value):
        value &= 0xFF
        if register < 0x40:
            index = register & 15
            self.tables[register >> 4][index] = max(value, LEAST[index])
        elif register < 0x44:
            self.urgency[register - 0x40] = value

    def timing(self, state):
        return Timing(*self.tables[state])


def fence_kind(active, requested):
    if (active ^ requested) & LOW_POWER:
        return "drain"
    if (active ^ requested) & NRZ:
        return "retime"
    return "refresh"


# DFI COMMANDS
NOP = 0
ACT = 1
RD = 2
WR = 3
PRE = 4
COMMAND_NAMES = {NOP: "NOP", ACT: "ACT", RD: "RD", WR: "WR", PRE: "PRE"}

Command = collections.namedtuple("Command", "kind bank row column ident")


def encode_command(kind, bank=0, row=0, column=0, ident=0):
    word = kind | bank << 3
    if kind == ACT:
        word |= row << 7
    elif kind in (RD, WR):
        word |= column << 7 | (ident & 0x1FF) << 13 | (ident >> 9 & 7) << 22
    return word


def decode_command(word):
    kind = word & 7
    bank = word >> 3 & 15
    if kind > PRE:
        raise ValueError(f"op code {kind} is never driven")
    if word >> 25:
        raise ValueError("bits [39:25] are not 0")
    if kind == NOP:
        if word:
            raise ValueError("NOP with fields set")
        return Command(NOP, 0, 0, 0, 0)
    if kind == ACT:
        if word >> 22:
            raise ValueError("ACT with bits [24:22] set")
        return Command(ACT, bank, word >> 7 & 0x7FFF, 0, 0)
    if kind == PRE:
        if word >> 7:
            raise ValueError("PRE with bits [24:7] set")
        return Command(PRE, bank, 0, 0, 0)
    ident = (word >> 13 & 0x1FF) | (word >> 22 & 7) << 9
    return Command(kind, bank, 0, word >> 7 & 63, ident)


def notice_data(ident, bank):
    return ident << 4 | bank


# CHANNEL STATE AND TIMING RULES
CLOSED = "closed"
OPEN = "open"
UNKNOWN = "unknown"

SwapRecord = collections.namedtuple(
    "SwapRecord", "cycle retime write_end burst_end old_twr old_twtr_l")


class Bank:
    __slots__ = ("state", "row", "act", "pre", "rd", "wr")

    def __init__(self, cycle):
        self.state = UNKNOWN
        self.row = None
        self.act = cycle
        self.pre = cycle
        self.rd = cycle
        self.wr = cycle


class Channel:
    def __init__(self, index, release=0):
        self.index = index
        self.reset(release)

    def reset(self, release):
        # After reset every timer runs as if every command went to every bank at the release.
        self.banks = [Bank(release) for _ in range(BANKS)]
        self.group_rd = [release] * GROUPS
        self.group_wr = [release] * GROUPS
        self.acts = collections.deque([release] * 4, maxlen=4)
        self.bursts = collections.deque()
        self.notices = collections.deque()
        self.swaps = []
        self.write_end = None
        self.burst_end = None

    def outstanding(self, cycle):
        return sum(1 for due, _ in self.notices if due > cycle)

    def bursts_busy(self, cycle, twr):
        if any(due >= cycle for due, _ in self.notices):
            return True
        return self.write_end is not None and self.write_end + twr > cycle

    def violation(self, cycle, kind, bank, t, row=None):
        state = self.banks[bank]
        group = bank >> 2
        name = COMMAND_NAMES[kind]
        checks = []

        if kind == ACT:
            if state.state != CLOSED:
                return "bank-state", f"ACT to bank {bank}, which is {state.state}"
            checks.append(("tRC", state.act, t.tRC, "its ACT"))
            checks.append(("tRP", state.pre, t.tRP, "its PRE"))
            for other in range(BANKS):
                if other == bank:
                    continue
                if other >> 2 == group:
                    checks.append(("tRRD_L", self.banks[other].act, t.tRRD_L,
                                   f"the ACT to bank {other}"))
                else:
                    checks.append(("tRRD_S", self.banks[other].act, t.tRRD_S,
                                   f"the ACT to bank {other}"))
            if len(self.acts) == 4:
                checks.append(("tFAW", self.acts[0], t.tFAW, "the fourth ACT before it"))
            return self.distances(cycle, name, bank, checks)

        elif kind == PRE:
            if state.state == CLOSED:
                return "bank-state", f"PRE to bank {bank}, which is closed"
            checks.append(("tRAS", state.act, t.tRAS, "its ACT"))
            checks.append(("tRTP", state.rd, t.tRTP, "its RD"))
            checks.append(("tWR", state.wr, t.WL + BL + t.tWR, "its WR (WL + BL + tWR)"))
            found = self.distances(cycle, name, bank, checks)
            if found:
                return found
            for record in self.swaps:
                if record.write_end is None:
                    continue
                hold = record.write_end + max(record.old_twr, t.tWR)
                if cycle < hold:
                    return "swap-tWR", (f"PRE to bank {bank} before cycle {hold}, the end of the "
                                        f"last write burst before the swap in cycle {record.cycle} "
                                        f"plus the larger tWR")

        else:
            if state.state != OPEN:
                return "bank-state", f"{name} to bank {bank}, which is {state.state}"
            if row is not None and row != state.row:
                return "bank-state", f"{name} to bank {bank} for row {row}, open row {state.row}"
            checks.append(("tRCD", state.act, t.tRCD, "its ACT"))
            latency = t.RL if kind == RD else t.WL
            for other in range(GROUPS):
                same = other == group
                ccd = t.tCCD_L if same else t.tCCD_S
                where = "in its bank group" if same else f"in bank group {other}"
                if kind == RD:
                    checks.append(("tCCD_L" if same else "tCCD_S", self.group_rd[other], ccd,
                                   f"the RD {where}"))
                    wtr = t.tWTR_L if same else t.tWTR_S
                    checks.append(("tWTR_L" if same else "tWTR_S", self.group_wr[other],
                                   max(t.WL + BL + wtr, ccd), f"the WR {where}"))
                else:
                    checks.append(("tCCD_L" if same else "tCCD_S", self.group_wr[other], ccd,
                                   f"the WR {where}"))
                    checks.append(("tRTW", self.group_rd[other], max(t.tRTW, ccd),
                                   f"the RD {where}"))
            found = self.distances(cycle, name, bank, checks)
            if found:
                return found
            for record in self.swaps:
                if not record.retime:
                    continue
                if record.burst_end is not None and cycle + latency < record.burst_end:
                    return "retime-burst", (f"{name} data starts in cycle {cycle + latency}, before "
                                            f"the last burst before the swap in cycle "
                                            f"{record.cycle} ends in cycle {record.burst_end}")
                if kind == RD and record.write_end is not None:
                    hold = record.write_end + record.old_twtr_l
                    if cycle < hold:
                        return "retime-tWTR", (f"RD before cycle {hold}, the end of the last write "
                                               f"burst before the swap in cycle {record.cycle} "
                                               f"plus the old tWTR_L")
            if kind == RD and self.outstanding(cycle) >= LOG_DEPTH:
                return "log", f"RD while {LOG_DEPTH} reads wait for their notice"
            start = cycle + latency
            for begin, end, other in self.bursts:
                if begin < start + BL and start < end:
                    return "data-bus", (f"{name} data in cycles {start} to {start + BL - 1} overlaps "
                                        f"the {COMMAND_NAMES[other]} burst in cycles {begin} to "
                                        f"{end - 1}")
        return None

    @staticmethod
    def distances(cycle, name, bank, checks):
        for rule, since, distance, what in checks:
            if cycle - since < distance:
                return rule, (f"{name} to bank {bank} is {cycle - since} cycles after {what}, "
                              f"needs {distance}")
        return None

    def apply(self, cycle, kind, bank, t, row=0, ident=0):
        state = self.banks[bank]
        group = bank >> 2
        while self.bursts and self.bursts[0][1] <= cycle:
            self.bursts.popleft()
        if kind == ACT:
            state.state = OPEN
            state.row = row
            state.act = cycle
            self.acts.append(cycle)
        elif kind == PRE:
            state.state = CLOSED
            state.row = None
            state.pre = cycle
        elif kind == RD:
            state.rd = cycle
            self.group_rd[group] = cycle
            start = cycle + t.RL
            self.bursts.append((start, start + BL, RD))
            self.notices.append((start, notice_data(ident, bank)))
            self.burst_end = max(self.burst_end or 0, start + BL)
        elif kind == WR:
            state.wr = cycle
            self.group_wr[group] = cycle
            start = cycle + t.WL
            self.bursts.append((start, start + BL, WR))
            self.burst_end = max(self.burst_end or 0, start + BL)
            self.write_end = max(self.write_end or 0, start + BL)

    def swap(self, cycle, old, retime):
        self.swaps = [record for record in self.swaps if record.cycle > cycle - 1024]
        self.swaps.append(SwapRecord(cycle, retime, self.write_end, self.burst_end,
                                     old.tWR, old.tWTR_L))


# TRACE FORMAT
#
# A trace is a text file of one event per line, in order of non-decreasing
# cycle. Fields are separated by blanks, a '#' starts a comment, blank lines
# are skipped. CYCLE is a decimal cycle number (the rising edge at which the
# value is sampled), HEX is hexadecimal with or without 0x, and CHANNEL is 0
# to 3. The lines of one cycle are taken in this order, whatever their order
# in the file: reset, pm, table, swap, acc, dfi, ntc, end.
#
#   CYCLE reset                       the block is in reset in this cycle (the
#                                     reset synchronizer output is 0). Written
#                                     for every such cycle: from E + 2, where
#                                     rst_n is first sampled low in E, to
#                                     E' + 1, where it is first sampled high
#                                     in E'. The next cycle is the release.
#   CYCLE CHANNEL dfi HEX             dfiC_cmd in this cycle, NOP may be left out
#   CYCLE CHANNEL ntc HEX             ntcC_data in a cycle in which ntcC_valid is 1
#   CYCLE table STATE PARAM VALUE     a timing table write (STATE 0 to 3, PARAM
#                                     an index 0 to 15 or its name, VALUE the
#                                     value written, before the clamp). CYCLE is
#                                     the first cycle whose commands it binds.
#                                     For a write that the decoder holds, use
#                                     the cycle after the last column command
#                                     of the requests accepted before it, for
#                                     any other write the cycle of acceptance.
#   CYCLE swap STATE                  the active table becomes STATE. For a mode
#                                     change CYCLE is the cycle in which pm_ack
#                                     is first 1. In a reset cycle or the release
#                                     cycle it gives the state taken at release
#                                     (PAM3 normal when there is none).
#   CYCLE pm REQ MODE ACK             optional: pm_req, pm_mode and pm_ack from
#                                     this cycle on. Written when one changes.
#                                     Enables the fence checks.
#   CYCLE acc HEX                     optional: the 96-bit packet accepted in
#                                     this cycle. Enables the request checks.
#   CYCLE end                         optional: every accepted request must have
#                                     issued and every notice must have been sent.
#
# A trace must begin in reset. The check stops at the first broken rule.

class RuleError(Exception):
    def __init__(self, cycle, rule, message, line=None):
        super().__init__(message)
        self.cycle = cycle
        self.rule = rule
        self.message = message
        self.line = line

    def __str__(self):
        where = f"line {self.line}, " if self.line else ""
        return f"{where}cycle {self.cycle}: [{self.rule}] {self.message}"


Pending = collections.namedtuple("Pending", "cycle op ident channel group bank row column")

KIND_ORDER = ("reset", "pm", "table", "swap", "acc", "dfi", "ntc", "end")


class TraceChecker:
    def __init__(self):
        self.registers = Registers()
        self.active = 0
        self.channels = [Channel(index) for index in range(CHANNELS)]
        self.started = False
        self.in_reset = False
        self.last_reset = None
        self.release = None
        self.release_state = 0
        self.cycle = -1
        self.batch = []
        self.requests = None
        self.pm_req = 0
        self.pm_mode = 0
        self.pm_ack = 0
        self.pm_used = False
        self.fence_start = None
        self.fence_kind = None
        self.stop_until = None
        self.req_fell = None
        self.commands = 0
        self.lines = 0

    # PARSING
    def feed(self, text, line=None):
        fields = text.split("#", 1)[0].split()
        if not fields:
            return
        self.lines += 1
        try:
            cycle = int(fields[0])
            if len(fields) >= 3 and fields[2] in ("dfi", "ntc"):
                kind = fields[2]
                channel = int(fields[1])
                if not 0 <= channel < CHANNELS or len(fields) != 4:
                    raise ValueError
                event = (kind, channel, int(fields[3], 16))
            else:
                kind = fields[1]
                arguments = fields[2:]
                if kind == "reset" or kind == "end":
                    if arguments:
                        raise ValueError
                    event = (kind,)
                elif kind == "table":
                    state, parameter, value = arguments
                    if not 0 <= int(state) < 4 or not 0 <= int(value) < 256:
                        raise ValueError
                    event = (kind, int(state), parameter_index(parameter), int(value))
                elif kind == "swap":
                    (state,) = arguments
                    if not 0 <= int(state) < 4:
                        raise ValueError
                    event = (kind, int(state))
                elif kind == "pm":
                    request, mode, ack = (int(field) for field in arguments)
                    if request not in (0, 1) or ack not in (0, 1) or not 0 <= mode < 4:
                        raise ValueError
                    event = (kind, request, mode, ack)
                elif kind == "acc":
                    (data,) = arguments
                    event = (kind, int(data, 16))
                else:
                    raise ValueError
        except ValueError:
            raise RuleError(self.cycle, "format", f"can't parse '{text.strip()}'", line)
        if cycle < self.cycle:
            raise RuleError(cycle, "format", f"cycle {cycle} after cycle {self.cycle}", line)
        if cycle > self.cycle:
            self.flush()
            self.cycle = cycle
        self.batch.append((KIND_ORDER.index(event[0]), len(self.batch), event, line))

    def flush(self):
        if not self.batch:
            return
        batch = sorted(self.batch)
        self.batch = []
        kinds = [event[0] for _, _, event, _ in batch]
        self.advance(self.cycle, "reset" in kinds)
        seen = set()
        for _, _, event, line in batch:
            try:
                self.event(self.cycle, event, kinds, seen)
            except RuleError as error:
                error.line = error.line or line
                raise

    def finish(self):
        self.flush()
        self.advance(self.cycle + 1, False)
        if not self.started:
            raise RuleError(self.cycle, "reset", "the trace holds no reset")

    # TIME
    def advance(self, cycle, reset_now):
        if self.in_reset and (cycle > self.last_reset + 1 or not reset_now):
            self.do_release(self.last_reset + 1)
        for channel in self.channels:
            if channel.notices and channel.notices[0][0] < cycle:
                due, data = channel.notices[0]
                raise RuleError(due, "notice",
                                f"channel {channel.index}: notice {data:04x} due in cycle {due} "
                                f"did not come")
        if self.pm_used and self.req_fell is not None and self.pm_ack and cycle > self.req_fell + 1:
            raise RuleError(self.req_fell + 1, "fence",
                            "pm_ack did not fall in the cycle after pm_req fell")

    def do_release(self, cycle):
        self.in_reset = False
        self.release = cycle
        self.registers.reset()
        self.active = self.release_state
        for channel in self.channels:
            channel.reset(cycle)
        if self.requests is not None:
            self.requests = []
        self.fence_start = None
        self.stop_until = None
        self.req_fell = None
        self.pm_ack = 0
        if self.pm_used and self.pm_req:
            self.start_fence(cycle)

    # EVENTS
    def event(self, cycle, event, kinds, seen):
        kind = event[0]
        if kind == "reset":
            if not self.in_reset:
                for channel in self.channels:
                    channel.notices.clear()
                self.release_state = 0
            self.started = True
            self.in_reset = True
            self.last_reset = cycle
            return
        if not self.started and kind != "pm":
            raise RuleError(cycle, "reset", f"{kind} line before the first reset")
        if kind == "pm":
            self.pm_event(cycle, *event[1:], "swap" in kinds)
        elif kind == "table":
            _, state, index, value = event
            self.registers.tables[state][index] = max(value, LEAST[index])
        elif kind == "swap":
            self.swap_event(cycle, event[1])
        elif kind == "acc":
            self.accept_event(cycle, event[1])
        elif kind == "dfi":
            self.command_event(cycle, event[1], event[2], seen)
        elif kind == "ntc":
            self.notice_event(cycle, event[1], event[2], seen)
        elif kind == "end":
            self.end_event(cycle)

    def swap_event(self, cycle, state):
        if self.in_reset or cycle == self.release:
            self.release_state = state
            self.active = state
            if self.fence_start is not None:
                self.fence_kind = fence_kind(self.active, self.pm_mode)
            return
        if state == self.active:
            raise RuleError(cycle, "fence", f"swap to the active state {state}")
        old = self.registers.timing(self.active)
        retime = fence_kind(self.active, state) == "retime"
        if not retime:
            for channel in self.channels:
                if channel.bursts_busy(cycle, old.tWR):
                    raise RuleError(cycle, "drain",
                                    f"channel {channel.index}: swap for a power state change "
                                    f"while a burst is in flight")
        for channel in self.channels:
            channel.swap(cycle, old, retime)
        self.active = state

    def accept_event(self, cycle, data):
        if self.in_reset:
            raise RuleError(cycle, "reset", "a packet accepted in reset")
        if self.requests is None:
            self.requests = []
        packet = decode_packet(data)
        if packet.op in (OP_READ, OP_WRITE):
            address = map_address(packet.address)
            self.requests.append(Pending(cycle, packet.op, packet.ident, address.channel,
                                         address.group, address.bank, address.row,
                                         address.column))

    def command_event(self, cycle, index, word, seen):
        try:
            command = decode_command(word)
        except ValueError as error:
            raise RuleError(cycle, "encoding", f"channel {index}: {error}")
        if command.kind == NOP:
            return
        if ("dfi", index) in seen:
            raise RuleError(cycle, "one-command", f"channel {index}: two commands in one cycle")
        seen.add(("dfi", index))
        if self.in_reset:
            raise RuleError(cycle, "reset", f"channel {index}: command in reset")
        self.commands += 1
        if self.pm_used:
            self.check_stop(cycle, index, command)
        channel = self.channels[index]
        timing = self.registers.timing(self.active)
        row = command.row if command.kind == ACT else None
        if command.kind in (RD, WR) and self.requests is not None:
            row = self.match_request(cycle, index, command)
        found = channel.violation(cycle, command.kind, command.bank, timing, row)
        if found:
            rule, message = found
            raise RuleError(cycle, rule, f"channel {index}: {message}")
        channel.apply(cycle, command.kind, command.bank, timing, command.row, command.ident)

    def match_request(self, cycle, index, command):
        write = command.kind == WR
        group, bank = command.bank >> 2, command.bank & 3
        for position, request in enumerate(self.requests):
            if (request.channel, request.group, request.bank, request.column,
                    request.ident, request.op == OP_WRITE) != (index, group, bank, command.column,
                                                               command.ident, write):
                continue
            open_row = self.channels[index].banks[command.bank].row
            if request.row != open_row and any(
                    other.row == open_row for other in self.requests[position + 1:]
                    if (other.channel, other.group, other.bank, other.column, other.ident,
                        other.op == OP_WRITE) == (index, group, bank, command.column,
                                                  command.ident, write)):
                continue
            for older in self.requests[:position]:
                if (older.channel, older.group, older.bank, older.row, older.column) == \
                        (index, group, bank, request.row, request.column):
                    raise RuleError(cycle, "order",
                                    f"channel {index}: {COMMAND_NAMES[command.kind]} of the "
                                    f"request accepted in cycle {request.cycle} passes the "
                                    f"request to the same address accepted in cycle {older.cycle}")
            if cycle < request.cycle + 5:
                raise RuleError(cycle, "request",
                                f"channel {index}: column command {cycle - request.cycle} cycles "
                                f"after its request was accepted")
            del self.requests[position]
            return request.row
        raise RuleError(cycle, "request",
                        f"channel {index}: {COMMAND_NAMES[command.kind]} bank {command.bank} "
                        f"column {command.column} ID {command.ident:03x} matches no waiting "
                        f"request")

    def notice_event(self, cycle, index, data, seen):
        if ("ntc", index) in seen:
            raise RuleError(cycle, "notice", f"channel {index}: two notices in one cycle")
        seen.add(("ntc", index))
        if self.in_reset:
            raise RuleError(cycle, "reset", f"channel {index}: notice in reset")
        channel = self.channels[index]
        if not channel.notices or channel.notices[0][0] != cycle:
            raise RuleError(cycle, "notice", f"channel {index}: notice {data:04x} with no read due")
        due, expected = channel.notices.popleft()
        if data != expected:
            raise RuleError(cycle, "notice",
                            f"channel {index}: notice {data:04x}, the read due holds {expected:04x}")

    def end_event(self, cycle):
        for channel in self.channels:
            if channel.notices:
                raise RuleError(cycle, "notice", f"channel {channel.index}: "
                                f"{len(channel.notices)} notices still due at the end")
        if self.requests:
            request = self.requests[0]
            raise RuleError(cycle, "request", f"{len(self.requests)} requests never issued, the "
                            f"first accepted in cycle {request.cycle}")

    # FENCE
    def start_fence(self, cycle):
        self.fence_start = cycle
        self.fence_kind = fence_kind(self.active, self.pm_mode)

    def pm_event(self, cycle, request, mode, ack, swapped):
        self.pm_used = True
        if self.in_reset or not self.started:
            self.pm_req, self.pm_mode = request, mode
            return
        if ack and not self.pm_ack:
            if not self.pm_req or self.fence_start is None:
                raise RuleError(cycle, "fence", "pm_ack rose with no request")
            kind = fence_kind(self.active, self.pm_mode)
            if kind != "refresh" and not swapped:
                raise RuleError(cycle, "fence", f"pm_ack rose for a {kind} without a swap")
            if kind == "refresh":
                if swapped:
                    raise RuleError(cycle, "fence", "swap for a refresh hold")
                timing = self.registers.timing(self.active)
                for channel in self.channels:
                    if channel.bursts_busy(cycle, timing.tWR):
                        raise RuleError(cycle, "refresh-hold", f"channel {channel.index}: pm_ack "
                                        f"rose while a burst is in flight")
                    for bank, state in enumerate(channel.banks):
                        if state.state != CLOSED:
                            raise RuleError(cycle, "refresh-hold",
                                            f"channel {channel.index}: pm_ack rose with bank "
                                            f"{bank} {state.state}")
        if not ack and self.pm_ack:
            if self.req_fell is None or cycle != self.req_fell + 1:
                raise RuleError(cycle, "fence", "pm_ack fell other than in the cycle after pm_req")
            self.stop_until = cycle
            self.fence_start = None
            self.req_fell = None
        if self.pm_ack and ack and self.pm_req and not request:
            self.req_fell = cycle
        if not self.pm_ack and not ack and self.pm_req and not request and \
                self.fence_start is not None:
            raise RuleError(cycle, "fence", "pm_req fell before pm_ack rose")
        if self.pm_req and request and mode != self.pm_mode:
            raise RuleError(cycle, "fence", "pm_mode changed while pm_req is 1")
        self.pm_req, self.pm_mode, self.pm_ack = request, mode, ack
        if request and not ack and self.fence_start is None:
            self.start_fence(cycle)

    def check_stop(self, cycle, index, command):
        if self.fence_start is not None and cycle >= self.fence_start + STOP_DELAY:
            if self.pm_ack or command.kind != PRE or self.fence_kind != "refresh":
                raise RuleError(cycle, "fence-stop",
                                f"channel {index}: {COMMAND_NAMES[command.kind]} while issue is "
                                f"stopped for pm_req sampled in cycle {self.fence_start}")
        if self.stop_until is not None and cycle <= self.stop_until:
            raise RuleError(cycle, "fence-stop",
                            f"channel {index}: {COMMAND_NAMES[command.kind]} before issue resumes")


def check_trace(lines):
    checker = TraceChecker()
    for number, text in enumerate(lines, 1):
        checker.feed(text, number)
    checker.finish()
    return checker


# SCHEDULER MODEL
class Entry:
    __slots__ = ("seq", "channel", "group", "bank", "row", "column", "ident", "write", "qos",
                 "accepted", "window")

    def __init__(self, seq, packet, accepted):
        address = map_address(packet.address)
        self.seq = seq
        self.channel = address.channel
        self.group = address.group
        self.bank = address.bank
        self.row = address.row
        self.column = address.column
        self.ident = packet.ident
        self.write = packet.op == OP_WRITE
        self.qos = packet.qos
        self.accepted = accepted
        self.window = None

    @property
    def bank_index(self):
        return self.group << 2 | self.bank

    def same_address(self, other):
        return (self.bank, self.row, self.column) == (other.bank, other.row, other.column)


class Scheduler:
    def __init__(self, trace=None, release=4, state=0, window_depth=WINDOW_DEPTH):
        self.trace = trace
        self.window_depth = window_depth
        self.queue_depth = 32 + window_depth
        self.registers = Registers()
        self.channels = [Channel(index) for index in range(CHANNELS)]
        self.cycle = 0
        self.pm_out = None
        for cycle in range(release):
            self.emit(cycle, "reset")
        self.release(release, state)

    def release(self, cycle, state):
        self.cycle = cycle
        self.pm_out = None
        self.registers.reset()
        self.active = state
        if state:
            self.emit(cycle, f"swap {state}")
        for channel in self.channels:
            channel.reset(cycle)
        self.queues = [[[] for _ in range(GROUPS)] for _ in range(CHANNELS)]
        self.skid = collections.deque()
        self.decoding = None
        self.next_seq = [0] * CHANNELS
        self.ready = True
        self.fence = None
        self.fence_mode = None
        self.stop_from = None
        self.stop_until = None
        self.ack = 0
        self.ack_falling = False
        self.swapped = False
        self.last_left = None
        self.accepted = []
        self.issued = []
        self.cas_cycles = []
        self.first_command = {}

    def emit(self, cycle, text):
        if self.trace is not None:
            self.trace.write(f"{cycle} {text}\n")

    def timing(self):
        return self.registers.timing(self.active)

    # STATUS
    def queued(self):
        return sum(len(queue) for channel in self.queues for queue in channel)

    def bursts_busy(self, cycle):
        twr = self.timing().tWR
        return any(channel.bursts_busy(cycle, twr) for channel in self.channels)

    def idle(self, cycle):
        return not self.skid and self.decoding is None and not self.queued() and \
            not self.bursts_busy(cycle)

    def stopped(self, cycle):
        if self.stop_until is not None and cycle <= self.stop_until:
            return True
        return self.fence is not None and cycle >= self.stop_from

    # ONE CYCLE
    def step(self, offer=None, pm_req=0, pm_mode=0):
        cycle = self.cycle
        busy = self.fence_step(cycle, pm_req, pm_mode)

        for index in range(CHANNELS):
            if index not in busy and not self.stopped(cycle):
                self.pick(index, cycle)

        for channel in self.channels:
            while channel.notices and channel.notices[0][0] == cycle:
                _, data = channel.notices.popleft()
                self.emit(cycle, f"{channel.index} ntc {data:04x}")
            if channel.notices and channel.notices[0][0] < cycle:
                raise AssertionError("notice passed its due cycle")

        self.decode(cycle)

        accepted = False
        if offer is not None and self.ready:
            self.skid.append((cycle, offer))
            self.emit(cycle, f"acc {offer:024x}")
            self.accepted.append(cycle)
            accepted = True
        self.ready = len(self.skid) < SKID_DEPTH

        self.cycle += 1
        return accepted

    # FENCE
    def fence_step(self, cycle, pm_req, pm_mode):
        busy = set()
        if self.fence is None and pm_req and not self.ack:
            self.fence = "stopping"
            self.fence_mode = pm_mode
            self.stop_from = cycle + STOP_DELAY
        if self.fence == "stopping" and cycle >= self.stop_from:
            kind = fence_kind(self.active, self.fence_mode)
            if kind == "retime" or not self.bursts_busy(cycle):
                if kind == "refresh":
                    busy = self.close_banks(cycle)
                    if not busy and all(bank.state == CLOSED for channel in self.channels
                                        for bank in channel.banks):
                        self.fence = "ack"
                else:
                    self.swap(cycle + 1, self.fence_mode)
                    self.fence = "ack"
        elif self.fence == "ack":
            if not self.ack:
                self.ack = 1
                if self.swapped:
                    self.emit(cycle, f"swap {self.active}")
                    self.swapped = False
            elif self.ack_falling:
                self.ack = 0
                self.ack_falling = False
                self.fence = None
                self.stop_until = cycle
            elif not pm_req:
                self.ack_falling = True
        state = (pm_req, pm_mode, self.ack)
        if state != self.pm_out:
            self.emit(cycle, f"pm {pm_req} {pm_mode} {self.ack}")
            self.pm_out = state
        return busy

    def close_banks(self, cycle):
        busy = set()
        timing = self.timing()
        for channel in self.channels:
            for bank, state in enumerate(channel.banks):
                if state.state != CLOSED and not channel.violation(cycle, PRE, bank, timing):
                    self.command(channel, cycle, PRE, bank, timing)
                    busy.add(channel.index)
                    break
        return busy

    def swap(self, cycle, state):
        old = self.timing()
        retime = fence_kind(self.active, state) == "retime"
        for channel in self.channels:
            channel.swap(cycle, old, retime)
        self.last_left = self.active
        self.active = state
        self.swapped = True

    # PICKER
    def pick(self, index, cycle):
        channel = self.channels[index]
        timing = self.timing()
        window = []
        for queue in self.queues[index]:
            for position, entry in enumerate(queue[:self.window_depth]):
                if entry.window is None or entry.window >= cycle:
                    continue
                blocked = any(older.same_address(entry) for older in queue[:position])
                window.append((entry, blocked))

        def urgent(entry):
            bound = self.registers.urgency[entry.qos]
            return bound != 0 and cycle - entry.window >= bound

        best = {}
        for entry, blocked in window:
            if blocked or cycle < entry.window + 3:
                continue
            bank = channel.banks[entry.bank_index]
            if bank.state == OPEN and bank.row == entry.row:
                kind = WR if entry.write else RD
            elif bank.state == CLOSED:
                kind = ACT
            else:
                kind = PRE
            if channel.violation(cycle, kind, entry.bank_index, timing,
                                 entry.row if kind != PRE else None):
                continue
            if kind == PRE:
                hit = any(other.bank_index == entry.bank_index and other.row == bank.row and
                          not other_blocked for other, other_blocked in window)
                if hit and not any(urgent(other) and other.bank_index == entry.bank_index
                                   for other, _ in window):
                    continue
            if urgent(entry):
                rank = 0
            elif kind in (RD, WR):
                rank = 1
            else:
                rank = 2
            if rank not in best or entry.seq < best[rank][0].seq:
                best[rank] = (entry, kind)
        if not best:
            return
        entry, kind = best[min(best)]
        self.command(channel, cycle, kind, entry.bank_index, timing, entry)

    def command(self, channel, cycle, kind, bank, timing, entry=None):
        row = entry.row if entry else 0
        ident = entry.ident if entry else 0
        column = entry.column if entry else 0
        channel.apply(cycle, kind, bank, timing, row, ident)
        word = encode_command(kind, bank, row if kind == ACT else 0, column, ident)
        self.emit(cycle, f"{channel.index} dfi {word:010x}")
        if entry is not None:
            self.first_command.setdefault(id(entry), (entry.accepted, cycle))
        if kind in (RD, WR):
            queue = self.queues[entry.channel][entry.group]
            queue.remove(entry)
            self.cas_cycles.append(cycle)
            self.issued.append((entry, cycle))

    # PORT AND DECODER
    def decode(self, cycle):
        if self.decoding is not None:
            entry = self.decoding
            self.decoding = None
            queue = self.queues[entry.channel][entry.group]
            pending_refill = any(other.window is None or other.window > cycle for other in queue)
            if len(queue) < self.window_depth and not pending_refill:
                entry.window = cycle
            queue.append(entry)

        # SRAM refill takes one cycle
        for channel in self.queues:
            for queue in channel:
                for entry in queue[:self.window_depth]:
                    if entry.window is None:
                        entry.window = cycle + 1

        if not self.skid:
            return
        accepted, data = self.skid[0]
        packet = decode_packet(data)
        if packet.op == OP_CONFIG:
            if self.config_held(packet.register, cycle):
                return
            self.registers.write(packet.register, packet.value)
            if packet.register < 0x40:
                self.emit(cycle, f"table {packet.register >> 4} {packet.register & 15} "
                                 f"{packet.value}")
            self.skid.popleft()
            return
        if packet.op == OP_RESERVED:
            self.skid.popleft()
            return
        address = map_address(packet.address)
        queue = self.queues[address.channel][address.group]
        if len(queue) >= self.queue_depth:
            return
        entries = [entry for group in self.queues[address.channel] for entry in group]
        if entries and self.next_seq[address.channel] - min(e.seq for e in entries) >= SPAN_LIMIT:
            return
        self.decoding = Entry(self.next_seq[address.channel], packet, accepted)
        self.next_seq[address.channel] += 1
        self.skid.popleft()

    def config_held(self, register, cycle):
        if register >= 0x40:
            return False
        state = register >> 4
        changing = self.fence is not None or self.ack
        held = state == self.active or (changing and state == self.fence_mode)
        if state == self.last_left and self.bursts_busy(cycle):
            held = True
        if not held:
            return False
        # The hold ends on the queues and bursts alone, because the held packet and
        # the requests behind it keep the skid buffer from ever being empty.
        return bool(self.queued()) or self.bursts_busy(cycle) or changing

    def reset(self, length, pm_mode):
        # rst_n was first sampled low two cycles ago, so the outputs go quiet now
        start = self.cycle
        for cycle in range(start, start + length):
            self.emit(cycle, "reset")
        self.release(start + length, pm_mode)

    # RUNS
    def run_until_idle(self, limit=100000):
        start = self.cycle
        while not self.idle(self.cycle):
            self.step()
            if self.cycle - start > limit:
                raise RuntimeError("the model did not drain")


def workload_requests(seed=1):
    requests = []
    for index in range(2048):
        requests.append((OP_READ, index * 32))
    for index in range(1024):
        requests.append((OP_WRITE, 0x0100_0000 + index * 32))
    generator = random.Random(seed)
    for _ in range(16):
        base = generator.randrange(1 << 19) << 12
        op = OP_READ if generator.random() < 0.75 else OP_WRITE
        for index in range(128):
            requests.append((op, base + index * 32))
    return [request_packet(op, number, address) for number, (op, address) in enumerate(requests)]


def run_workload(seed=1, trace=None, window_depth=WINDOW_DEPTH):
    scheduler = Scheduler(trace=trace, window_depth=window_depth)
    requests = workload_requests(seed)
    position = 0
    while position < len(requests):
        if scheduler.step(requests[position]):
            position += 1
        if scheduler.cycle > 200000:
            raise RuntimeError("workload did not finish")
    scheduler.run_until_idle()
    scheduler.emit(scheduler.cycle, "end")
    first, last = scheduler.accepted[0], scheduler.accepted[-1]
    window = last - first + 1
    cas = sum(1 for cycle in scheduler.cas_cycles if first <= cycle <= last)
    slots = CHANNELS * window / scheduler.timing().tCCD_S
    return {"fill": 100.0 * cas / slots, "cas": cas, "window": window, "first": first,
            "last": last, "requests": len(requests), "end": scheduler.cycle}


def idle_latency(trace=None):
    scheduler = Scheduler(trace=trace)
    for _ in range(200):
        scheduler.step()
    accepted = scheduler.cycle
    scheduler.step(request_packet(OP_READ, 1, 0))
    while not scheduler.first_command:
        scheduler.step()
    scheduler.run_until_idle()
    scheduler.emit(scheduler.cycle, "end")
    ((_, first),) = scheduler.first_command.values()
    return first - accepted


# STIMULUS FORMAT
#
# A directed run is a text file of one event per line in order of cycle, with
# '#' comments. Cycles are those of the trace format (0 to 3 in reset, 4 the
# release). ADDRESS and REGISTER are hexadecimal, the rest decimal.
#
#   CYCLE read ID ADDRESS [QOS]   offer a read from CYCLE on, once every packet
#                                 before it has been taken
#   CYCLE write ID ADDRESS [QOS]  the same for a write
#   CYCLE config REGISTER VALUE   the same for a configuration packet
#   CYCLE pm MODE HOLD            raise pm_req with pm_mode MODE once the port
#                                 events before it are taken, and lower it
#                                 HOLD cycles after pm_ack is first 1
#   CYCLE reset LENGTH            rst_n low for LENGTH edges from CYCLE
#   CYCLE end                     run to CYCLE at least, then until idle

def parse_stimulus(lines):
    events = []
    for number, text in enumerate(lines, 1):
        fields = text.split("#", 1)[0].split()
        if not fields:
            continue
        try:
            cycle, kind, arguments = int(fields[0]), fields[1], fields[2:]
            if kind in ("read", "write"):
                ident, address = int(arguments[0]), int(arguments[1], 16)
                qos = int(arguments[2]) if len(arguments) > 2 else 0
                if len(arguments) > 3 or not 0 <= qos < 4:
                    raise ValueError
                op = OP_READ if kind == "read" else OP_WRITE
                events.append((cycle, "packet", request_packet(op, ident, address, qos)))
            elif kind == "config":
                register, value = int(arguments[0], 16), int(arguments[1])
                if len(arguments) != 2:
                    raise ValueError
                events.append((cycle, "packet", config_packet(register, value)))
            elif kind == "pm":
                mode, hold = (int(field) for field in arguments)
                events.append((cycle, "pm", (mode, hold)))
            elif kind == "reset":
                (length,) = (int(field) for field in arguments)
                if length < 4:
                    raise ValueError
                events.append((cycle, "reset", length))
            elif kind == "end":
                if arguments:
                    raise ValueError
                events.append((cycle, "end", None))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise ValueError(f"line {number}: can't parse '{text.strip()}'")
    return events


def run_stimulus(lines, trace=None):
    events = collections.deque(parse_stimulus(lines))
    scheduler = Scheduler(trace=trace)
    pm_req = pm_mode = 0
    hold = lower = None
    end = 0
    while True:
        cycle = scheduler.cycle
        offer = None
        while events and events[0][1] == "end":
            end = max(end, events.popleft()[0])
        if events and events[0][0] <= cycle:
            _, kind, argument = events[0]
            if kind == "packet":
                offer = argument
            elif kind == "pm" and not pm_req and not scheduler.ack:
                events.popleft()
                pm_mode, hold = argument
                pm_req = 1
                lower = None
            elif kind == "reset":
                events.popleft()
                scheduler.step(None, pm_req, pm_mode)
                scheduler.step(None, pm_req, pm_mode)
                scheduler.reset(argument, pm_mode)
                lower = None if not pm_req else lower
                continue
        if pm_req and scheduler.ack and lower is None:
            lower = cycle + hold
        if pm_req and lower is not None and cycle >= lower:
            pm_req = 0
        if scheduler.step(offer, pm_req, pm_mode):
            events.popleft()
        if not events and not pm_req and not scheduler.ack and cycle >= end and \
                scheduler.idle(scheduler.cycle):
            break
        if scheduler.cycle > 200000:
            raise RuntimeError("directed run did not finish")
    scheduler.emit(scheduler.cycle, "end")
    return scheduler


# COMMAND LINE
def main(argv=None):
    parser = argparse.ArgumentParser(prog="sched_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    workload = commands.add_parser("workload")
    workload.add_argument("--seed", type=int, default=1)
    workload.add_argument("--trace")
    latency = commands.add_parser("latency")
    latency.add_argument("--trace")
    check = commands.add_parser("check")
    check.add_argument("trace")
    directed = commands.add_parser("run")
    directed.add_argument("stimulus")
    directed.add_argument("--trace")
    arguments = parser.parse_args(argv)

    if arguments.command == "run":
        buffer = io.StringIO()
        try:
            with open(arguments.stimulus) as handle:
                scheduler = run_stimulus(handle.read().splitlines(), buffer)
        except (OSError, ValueError) as error:
            print(f"FAIL {arguments.stimulus}: {error}")
            return 2
        if arguments.trace:
            with open(arguments.trace, "w") as handle:
                handle.write(buffer.getvalue())
        try:
            checker = check_trace(buffer.getvalue().splitlines())
        except RuleError as error:
            print(f"FAIL {arguments.stimulus}: model trace: {error}")
            return 1
        print(f"PASS {arguments.stimulus}: {len(scheduler.issued)} requests issued, "
              f"{checker.commands} commands, ended in cycle {scheduler.cycle}")
        return 0

    if arguments.command == "check":
        try:
            with open(arguments.trace) as handle:
                checker = check_trace(handle)
        except OSError as error:
            print(f"FAIL {error}")
            return 2
        except RuleError as error:
            print(f"FAIL {arguments.trace}: {error}")
            return 1
        print(f"PASS {arguments.trace}: {checker.lines} lines, {checker.commands} commands")
        return 0

    trace = open(arguments.trace, "w") if arguments.trace else None
    try:
        if arguments.command == "workload":
            result = run_workload(arguments.seed, trace)
            print(f"requests {result['requests']}, window cycles {result['window']} "
                  f"({result['first']} to {result['last']}), CAS in window {result['cas']}")
            print(f"FIGURE column_fill_pct {result['fill']:.1f}")
        else:
            print(f"FIGURE idle_latency_cycles {idle_latency(trace)}")
    finally:
        if trace:
            trace.close()
    return 0


if __name__ == "__main__":
    sys.exit(main())
