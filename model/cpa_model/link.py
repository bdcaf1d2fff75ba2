"""The host link edge by edge, both clock domains, for a simulator in which every synchronizer takes a change at
the first edge of its clock after it. Integration notes, section Resets, gives the handshake, its synchronizers
and the link reset. A side in wait goes back to clear on its own reset or where the far side is seen in stop.
"""

from . import packets

RUN, STOP, CLEAR, WAIT = 0, 1, 3, 2

REQUEST_WORDS = 16
RESPONSE_WORDS = 8
QUEUE_WORDS = 16
DESCRIPTORS = 8
BUFFER_WORDS = 64
PAD_WORD = 0x00000005
FULL = 0xFFFFFFFF

# parser states
HEADER, DECODE, LENGTH, CHECK, WRITE_WORDS, READ_WORDS, ERROR, DISCARD = range(8)
# response writer and streamer states
IDLE, WRITER_HEADER, WRITER_STATUS, WRITER_DATA, WRITER_TELEMETRY = range(5)
STREAM_IDLE, STREAM_HEADER, STREAM_BODY, STREAM_DRAIN = range(4)


def gray(value):
    return value ^ (value >> 1)


def from_gray(value, bits):
    result = 0
    for index in reversed(range(bits)):
        result |= ((result >> (index + 1) ^ value >> index) & 1) << index
    return result


def frame_words(lanes):
    return 2 + 32 * lanes


def region(address, lanes):
    if address >> 12:
        return 0
    if address < 0x00C:
        return 1
    if 0x100 <= address < 0x100 + 128 * lanes:
        return 2
    if address >> 8 & 0xF == 3:
        return 3
    if 0x400 <= address < 0x400 + 512 * lanes:
        return 4 + ((address >> 9 & 7) - 2)
    if 0xA00 <= address < 0xA00 + 512 * lanes:
        return 8 + ((address >> 9 & 7) - 5)
    return 0


def in_range(start, words, lanes):
    last = (start + words - 1) & 0x1FFF
    return region(start, lanes) != 0 and region(start, lanes) == region(last, lanes)


class Synchronizer:
    """Two stages, cleared while their reset is low."""

    def __init__(self, reset_value):
        self.reset_value = reset_value
        self.meta = self.out = reset_value

    def clear(self):
        self.meta = self.out = self.reset_value

    def step(self, value):
        self.out, self.meta = self.meta, value


class Handshake:
    def __init__(self, fixed):
        self.fixed = fixed
        self.clear()

    def clear(self):
        self.state = CLEAR
        self.settled = False

    def outputs(self, own_alive, other_alive, other_state, boundary):
        stopped = other_state in (STOP, CLEAR)
        run = self.state == RUN
        stopping = run and (not own_alive or not other_alive or stopped)
        return run, stopping, stopping and boundary, self.state in (CLEAR, WAIT)

    def step(self, own_alive, other_alive, other_state, leave):
        state = self.state
        if state == RUN:
            if leave:
                state = STOP
        elif state == STOP:
            if other_state in (STOP, CLEAR) or not other_alive:
                state = CLEAR
        elif state == CLEAR:
            if own_alive and other_state in (CLEAR, WAIT):
                state = WAIT
        elif self.fixed and (not own_alive or other_state == STOP):
            state = CLEAR
        elif self.settled and other_state != CLEAR:
            state = RUN
        self.settled = other_state != CLEAR
        self.state = state


class Fifo:
    """Gray-pointer FIFO, each half stepped on its own clock."""

    def __init__(self, depth_log2):
        self.bits = depth_log2 + 1
        self.depth = 1 << depth_log2
        self.mask = (1 << self.bits) - 1
        self.memory = [(0, FULL)] * self.depth
        self.clear_write()
        self.clear_read()

    def clear_write(self):
        self.write_pointer = 0
        self.write_gray = 0
        self.retired_sync = Synchronizer(0)

    def clear_read(self):
        self.read_pointer = 0
        self.retire_pointer = 0
        self.retire_gray = 0
        self.write_sync = Synchronizer(0)

    def write_retired(self, hold):
        return 0 if hold else from_gray(self.retired_sync.out, self.bits)

    def write_used(self, hold):
        return (self.write_pointer - self.write_retired(hold)) & self.mask

    def available(self, hold):
        seen = 0 if hold else from_gray(self.write_sync.out, self.bits)
        return (seen - self.read_pointer) & self.mask

    def head(self):
        return self.memory[self.read_pointer & (self.depth - 1)]

    def step_write(self, hold, enable, word, retire_gray=None):
        if retire_gray is None:
            retire_gray = self.retire_gray
        if hold:
            self.write_pointer = self.write_gray = 0
        elif enable:
            self.memory[self.write_pointer & (self.depth - 1)] = word
            self.write_pointer = (self.write_pointer + 1) & self.mask
            self.write_gray = gray(self.write_pointer)
        self.retired_sync.step(retire_gray)

    def step_read(self, hold, read, retire, write_gray=None):
        if write_gray is None:
            write_gray = self.write_gray
        if hold:
            self.read_pointer = self.retire_pointer = self.retire_gray = 0
        else:
            if read:
                self.read_pointer = (self.read_pointer + 1) & self.mask
            if retire:
                self.retire_pointer = (self.retire_pointer + 1) & self.mask
                self.retire_gray = gray(self.retire_pointer)
        self.write_sync.step(write_gray)


class Access:
    """A register access issued at a frame start, as the core model answers it."""

    def __init__(self, edge, write, local, address, data, first):
        self.edge = edge
        self.write = write
        self.local = local
        self.address = address
        self.data = data
        self.first = first
        self.results = []
        self.answer_edge = edge

    @property
    def packet(self):
        return self

    def answer(self):
        value, mask, refused = self.results[-1] if self.results else (0, FULL, False)
        return (value or 0) & FULL, mask, refused


class Link:
    """The owner gives the core side its frame starts and answers, and holds the engine's telemetry halves."""

    def __init__(self, owner, fixed=True):
        self.owner = owner
        self.fixed = fixed
        self.rst_n = 0
        self.host_rst_n = 0
        self.host_sync = Synchronizer(0)
        self.link_host_sync = Synchronizer(0)
        self.core_sync = Synchronizer(0)
        self.link_core_sync = Synchronizer(0)
        self.core_seen = Synchronizer((0, RUN))
        self.host_seen = Synchronizer((0, RUN))
        self.host_state = Handshake(fixed)
        self.core_state = Handshake(fixed)
        self.request_fifo = Fifo(4)
        self.response_fifo = Fifo(3)
        self.queue_memory = [0] * QUEUE_WORDS
        self.rx_word = 0
        self.reset_port()
        self.reset_core()
        # bench side
        self.rx_valid = 0
        self.rx_data = 0
        self.tx_ready = 1
        self.taken_rx = []
        self.taken_tx = []
        self.ready_trace = {}
        self.state_trace = []

    # resets, by level and at once

    def set_resets(self, rst_n, host_rst_n):
        self.rst_n, self.host_rst_n = rst_n, host_rst_n
        if not rst_n:
            self.core_sync.clear()
            self.reset_core()
        if not host_rst_n:
            self.host_sync.clear()
            self.reset_port()
        if not rst_n and not host_rst_n:
            self.link_host_sync.clear()
            self.link_core_sync.clear()
            self.reset_link()

    def reset_link(self):
        self.core_seen.clear()
        self.host_seen.clear()
        self.host_state.clear()
        self.core_state.clear()
        self.request_fifo.clear_write()
        self.request_fifo.clear_read()
        self.response_fifo.clear_write()
        self.response_fifo.clear_read()

    def reset_port(self):
        self.rx_take = 0
        self.rx_remaining = 0
        self.rx_drop = 0
        self.host_rx_ready = 0
        self.queue_write = 0
        self.queue_read = 0
        self.host_tx_valid = 0
        self.host_tx_data = (0, FULL)
        self.tx_remaining = 0
        self.tx_fill = 0
        self.tx_from_fifo = 0
        self.owed = 0

    def reset_core(self):
        # parser
        self.parser_state = HEADER
        self.remaining = 0
        self.first = 0
        self.item_valid = 0
        self.item_error = 0
        self.item_write = 0
        self.item_orphan = 0
        for name in ("opcode", "count", "request_address", "address", "length", "code"):
            setattr(self, name, getattr(self, name, 0))
        self.held = getattr(self, "held", None) or dict(request_address=0, length=0, address=0, local=False,
                                                         first=0, last=False, code=0, data=0)
        # executor
        self.waiting = 0
        self.result_valid = 0
        self.result_refused = 0
        self.access_read = 0
        self.access_last = 0
        self.access_orphan = 0
        self.words_done = 0
        self.request_refused = 0
        self.result_data = getattr(self, "result_data", (0, FULL))
        self.executor_request = getattr(self, "executor_request", (0, 0))
        self.in_flight_access = None
        # response writer
        self.descriptors = getattr(self, "descriptors", [(0, 0, 0, 0)] * DESCRIPTORS)
        self.ahead = [0] * DESCRIPTORS
        self.descriptor_write = 0
        self.descriptor_read = 0
        self.buffer = getattr(self, "buffer", [(0, FULL)] * BUFFER_WORDS)
        self.buffer_write = 0
        self.buffer_read = 0
        self.writer_state = IDLE
        self.data_remaining = 0
        # telemetry streamer
        self.stream_state = STREAM_IDLE
        self.half = 0
        self.next_half = 0
        self.issued = 0
        self.returned = 0
        self.in_flight = 0
        self.end_pointer = 0
        self.telemetry_release = [0, 0]
        self.telemetry_reads = []

    @property
    def link_power_n(self):
        return self.rst_n or self.host_rst_n

    @property
    def host_reset_n(self):
        return self.host_sync.out

    @property
    def core_rst_n(self):
        return self.core_sync.out

    # host side

    def core_outputs(self):
        return (self.core_rst_n, self.core_state.state, self.request_fifo.retire_gray, self.response_fifo.write_gray)

    def host_edge(self, number, core=None):
        """A host edge that ties a clk edge runs after it, so it takes core, the core side's outputs from
        before that edge, as the RTL's registers on both sides sample the old values."""
        core_rst_n, core_state, retire_gray, write_gray = core or self.core_outputs()
        port_alive = self.host_reset_n
        link_alive = self.link_host_sync.out
        core_alive_seen, core_state_seen = self.core_seen.out
        boundary = not self.host_rx_ready and not self.rx_take
        run, stopping, leave, hold = self.host_state.outputs(port_alive, core_alive_seen, core_state_seen, boundary)
        request_used = self.request_fifo.write_used(hold)
        response_available = self.response_fifo.available(hold)
        response_word = self.response_fifo.head()

        rx_header = self.rx_remaining == 0
        rx_sync = self.rx_word >> 24 == packets.SYNC
        request_write = self.rx_take and run and (rx_header or not self.rx_drop)
        queue_push = self.rx_take and rx_header and rx_sync
        queue_count = (self.queue_write - self.queue_read) & 0x1F
        ready_next = (run and not stopping and request_used + self.rx_take + self.host_rx_ready < REQUEST_WORDS
                      and queue_count + self.rx_take + self.host_rx_ready < QUEUE_WORDS)
        tx_load = not self.host_tx_valid or self.tx_ready
        tx_take = self.host_tx_valid and self.tx_ready
        fill_word = self.tx_fill and self.tx_remaining != 0
        owed_word = not fill_word and self.tx_remaining == 0 and self.owed != 0
        fifo_word = not fill_word and self.owed == 0 and run and not stopping and response_available != 0
        fifo_header = self.tx_remaining == 0
        response_read = tx_load and fifo_word
        response_retire = tx_take and self.tx_from_fifo and not hold
        queue_pop = int(bool(tx_load and (owed_word or (fifo_word and fifo_header and queue_count != 0
                                                         and response_word[0] >> 20 & 0xF == packets.RESPONSE))))
        queue_head = self.queue_memory[self.queue_read & 0xF]

        rx_taken = bool(self.rx_valid and self.host_rx_ready)
        if rx_taken:
            self.taken_rx.append((number, self.rx_data))
        if tx_take:
            self.taken_tx.append((number, self.host_tx_data))

        if link_alive:
            self.host_state.step(port_alive, core_alive_seen, core_state_seen, leave)
            self.core_seen.step((core_rst_n, core_state))
            self.request_fifo.step_write(hold, request_write, (self.rx_word, FULL), retire_gray)
            self.response_fifo.step_read(hold, response_read, response_retire, write_gray)
        if self.link_power_n:
            self.link_host_sync.step(1)
        if self.host_rst_n:
            self.host_sync.step(1)

        if port_alive:
            remaining = self.rx_remaining
            if self.rx_take:
                if not rx_header:
                    self.rx_remaining = remaining - 1
                elif rx_sync:
                    self.rx_remaining = self.rx_word >> 12 & 0xFF
            if leave and not rx_header:
                self.rx_drop = 1
            elif self.rx_take and remaining == 1:
                self.rx_drop = 0
            if queue_push:
                self.queue_memory[self.queue_write & 0xF] = self.rx_word & 0xFFF
            self.queue_write = (self.queue_write + int(bool(queue_push))) & 0x1F
            self.queue_read = (self.queue_read + queue_pop) & 0x1F

            tx_remaining = self.tx_remaining
            owed = self.owed
            if tx_load:
                self.host_tx_valid = int(bool(fill_word or owed_word or fifo_word))
                self.tx_from_fifo = int(bool(fifo_word))
                if fill_word:
                    self.host_tx_data = (PAD_WORD, FULL)
                    self.tx_remaining = tx_remaining - 1
                elif owed_word:
                    self.host_tx_data = (packets.header(packets.RESPONSE, 1, queue_head), FULL)
                    self.tx_remaining = 1
                elif fifo_word:
                    self.host_tx_data = response_word
                    self.tx_remaining = (response_word[0] >> 12 & 0xFF) if fifo_header else tx_remaining - 1
            elif hold:
                self.tx_from_fifo = 0
            if leave:
                self.owed = (queue_count - queue_pop) & 0x1F
            elif tx_load and owed_word:
                self.owed = owed - 1
            if leave and tx_remaining != 0:
                self.tx_fill = 1
            elif tx_load and owed_word:
                self.tx_fill = 1
            elif tx_load and fifo_word:
                self.tx_fill = 0
            self.rx_take = int(rx_taken)
            self.host_rx_ready = int(bool(ready_next))
        self.rx_word = self.rx_data
        self.ready_trace[number] = self.host_rx_ready
        return rx_taken

    # core side, in two steps around the core model's own edge

    def clk_prepare(self, edge):
        owner = self.owner
        core_alive = self.core_rst_n
        host_alive_seen, host_state_seen = self.host_seen.out
        busy = self.waiting or self.result_valid
        run, stopping, leave, hold = self.core_state.outputs(core_alive, host_alive_seen, host_state_seen, not busy)
        enable = run and not stopping
        clear = not run
        self.core_view = (run, stopping, leave, hold, enable, clear, host_alive_seen, host_state_seen)
        request_available = self.request_fifo.available(hold)
        request_data = self.request_fifo.head()[0]
        response_used = self.response_fifo.write_used(hold)
        self.response_view = (response_used, self.response_fifo.write_pointer, self.response_fifo.write_retired(hold))
        state = self.parser_state

        # parser
        word_ready = request_available != 0
        write_length_bad = self.count == 0 or self.count > packets.MAX_WORDS
        read_length_bad = self.length == 0 or self.length > packets.MAX_WORDS
        write_fits = in_range(self.request_address, self.count & 0x3F, self.owner.lanes_count)
        read_fits = in_range(self.request_address, self.length, self.owner.lanes_count)
        request_read = False
        sync_drop = False
        if enable:
            if state == HEADER:
                request_read = word_ready and not self.item_valid
                sync_drop = request_read and request_data >> 24 != packets.SYNC
            elif state in (LENGTH, DISCARD):
                request_read = word_ready
            elif state == DECODE:
                request_read = word_ready and self.opcode == packets.READ and self.count == 1
            elif state == WRITE_WORDS:
                request_read = word_ready and not self.item_valid
        header_take = enable and not clear and state == HEADER and word_ready and not self.item_valid \
            and request_data >> 24 == packets.SYNC
        if state == WRITE_WORDS:
            item_next = word_ready
        elif state in (READ_WORDS, ERROR):
            item_next = True
        elif state == CHECK:
            item_next = not read_length_bad and read_fits
        else:
            item_next = False

        # executor
        frame_start = core_alive and owner.frame_start(edge)
        descriptor_count = (self.descriptor_write - self.descriptor_read) & 0xF
        descriptor_space = descriptor_count != DESCRIPTORS
        buffer_space = (self.buffer_write - self.buffer_read) & 0x7F != BUFFER_WORDS
        held = self.held
        item_write = self.item_valid and self.item_write
        item_local = self.item_valid and held["local"]
        issue = bool(frame_start and self.item_valid and not self.item_error and not busy
                     and not owner.engine.write_waits(edge)
                     and ((enable and descriptor_space and (item_write or buffer_space)) or self.item_orphan))
        error_take = bool(self.item_valid and self.item_error and not busy and enable and descriptor_space)
        item_take = issue or error_take
        item_load = enable and not clear and not item_take and not self.item_valid and item_next
        address_load = enable and not clear and (state == DECODE or (not self.item_valid and item_next
                                                                     and state != ERROR))
        check_load = enable and not clear and (state == DECODE or (state == LENGTH and word_ready)
                                              or (state == CHECK and (read_length_bad or not read_fits)))
        access = None
        if issue:
            access = Access(edge, bool(item_write), bool(item_local), held["address"], held["data"], held["first"])
            access.orphan = bool(self.item_orphan)
            access.last = held["last"]
        answer = self.in_flight_access if (self.in_flight_access is not None
                                           and self.in_flight_access.answer_edge == edge) else None

        # telemetry streamer
        full = [owner.telemetry_full[index] and not self.telemetry_release[index] for index in range(2)]
        idle = self.stream_state == STREAM_IDLE
        waiting = 0
        if owner.stream_enable:
            waiting = full[0] + full[1] if idle else int(full[1 - self.half])
        room = enable and response_used + self.in_flight < RESPONSE_WORDS
        returning = self.telemetry_reads[0] if self.telemetry_reads and self.telemetry_reads[0][0] == edge else None
        last_word = returning is not None and self.returned == frame_words(self.owner.lanes_count) - 1
        telemetry_read = self.stream_state == STREAM_BODY and room and self.issued != frame_words(self.owner.lanes_count)
        telemetry_write = (self.stream_state == STREAM_HEADER and room) or (self.stream_state == STREAM_BODY
                                                                            and returning is not None)
        telemetry_word = ((packets.header(packets.TELEMETRY, frame_words(self.owner.lanes_count), 0), 0xFFFFF000)
                          if self.stream_state == STREAM_HEADER else (returning[1] if returning else (0, FULL)))
        telemetry_done = self.stream_state == STREAM_BODY and last_word

        self.combinational = dict(
            enable=enable, clear=clear, leave=leave, hold=hold, state=state, word_ready=word_ready,
            request_data=request_data, request_read=request_read, sync_drop=sync_drop, header_take=header_take,
            item_next=item_next, item_load=item_load, address_load=address_load, check_load=check_load,
            write_length_bad=write_length_bad, write_fits=write_fits, read_length_bad=read_length_bad,
            read_fits=read_fits, issue=issue, error_take=error_take, item_take=item_take,
            descriptor_space=descriptor_space, answer=answer, waiting=waiting, idle=idle, room=room,
            returning=returning, last_word=last_word, telemetry_read=telemetry_read,
            telemetry_write=telemetry_write, telemetry_word=telemetry_word, telemetry_done=telemetry_done,
            full=full, core_alive=core_alive)
        self.sync_drop_now = bool(sync_drop)
        return access

    def clk_commit(self, edge, access):
        owner = self.owner
        c = self.combinational
        core_alive = c["core_alive"]
        enable, clear, leave, hold = c["enable"], c["clear"], c["leave"], c["hold"]
        host_alive_seen, host_state_seen = self.core_view[6], self.core_view[7]
        response_used, response_pointer, response_retired = self.response_view
        state = c["state"]
        request_data = c["request_data"]

        # response writer, combinational
        head = self.descriptor_read & 7
        descriptor_count = (self.descriptor_write - self.descriptor_read) & 0xF
        address, data_count, words, code = self.descriptors[head]
        space = enable and response_used < RESPONSE_WORDS
        start_response = (self.writer_state == IDLE and enable and descriptor_count != 0
                          and (self.ahead[head] == 0 or c["waiting"] == 0))
        start_telemetry = (self.writer_state == IDLE and enable and not start_response and c["idle"]
                           and c["waiting"] != 0)
        writer_write = False
        writer_word = (0, FULL)
        buffer_read = False
        descriptor_pop = False
        if self.writer_state == WRITER_HEADER:
            writer_write = space
            writer_word = (packets.header(packets.RESPONSE, data_count + 1, address), FULL)
        elif self.writer_state == WRITER_STATUS:
            writer_write = space
            writer_word = ((words & 0x3F) << 16 | (code & 0xF), FULL)
            descriptor_pop = space and data_count == 0
        elif self.writer_state == WRITER_DATA:
            writer_write = space
            writer_word = self.buffer[self.buffer_read & 63]
            buffer_read = space
            descriptor_pop = space and self.data_remaining == 1
        if self.writer_state == WRITER_TELEMETRY:
            response_write = c["telemetry_write"] and enable
            response_word = c["telemetry_word"]
        else:
            response_write = writer_write
            response_word = writer_word

        # executor, combinational on its registers
        issue = c["issue"]
        answer = c["answer"]
        ack = answer is not None and self.waiting
        result_next = (access.local if issue else ack)
        words_next = (self.words_done + (0 if self.result_refused else 1)) & 0x3F
        refused_next = self.request_refused or self.result_refused
        descriptor_push = enable and (c["error_take"] or (self.result_valid and self.access_last
                                                          and not self.access_orphan))
        if c["error_take"]:
            descriptor = (self.held["request_address"], 0, 0, self.held["code"])
        else:
            descriptor = (self.executor_request[0], self.executor_request[1] if self.access_read else 0,
                          words_next, 1 if refused_next else 0)
        buffer_write = self.result_valid and self.access_read and not self.access_orphan and enable
        if self.result_valid and not self.result_refused:
            buffer_word = self.result_data
        else:
            buffer_word = (0, self.result_data[1])

        if not core_alive:
            self.reset_core()
        else:
            # response writer registers
            ahead_at_push = (c["waiting"] - int(start_telemetry)) & 3
            for entry in range(DESCRIPTORS):
                if descriptor_push and self.descriptor_write & 7 == entry:
                    self.ahead[entry] = ahead_at_push
                elif start_telemetry and self.ahead[entry] != 0:
                    self.ahead[entry] -= 1
            if descriptor_push:
                self.descriptors[self.descriptor_write & 7] = descriptor
            if buffer_write:
                self.buffer[self.buffer_write & 63] = buffer_word
            if clear:
                self.descriptor_write = self.descriptor_read = 0
                self.buffer_write = self.buffer_read = 0
            else:
                self.descriptor_write = (self.descriptor_write + int(bool(descriptor_push))) & 0xF
                self.descriptor_read = (self.descriptor_read + int(bool(descriptor_pop))) & 0xF
                self.buffer_write = (self.buffer_write + int(bool(buffer_write))) & 0x7F
                self.buffer_read = (self.buffer_read + int(bool(buffer_read))) & 0x7F
            if clear:
                self.writer_state = IDLE
            elif self.writer_state == IDLE:
                if start_response:
                    self.writer_state = WRITER_HEADER
                elif start_telemetry:
                    self.writer_state = WRITER_TELEMETRY
            elif self.writer_state == WRITER_HEADER:
                if space:
                    self.writer_state = WRITER_STATUS
                    self.data_remaining = data_count
            elif self.writer_state == WRITER_STATUS:
                if space:
                    self.writer_state = IDLE if self.data_remaining == 0 else WRITER_DATA
            elif self.writer_state == WRITER_DATA:
                if space:
                    self.data_remaining -= 1
                    if self.data_remaining == 0:
                        self.writer_state = IDLE
            elif c["telemetry_done"]:
                self.writer_state = IDLE

            # telemetry streamer registers
            returning = c["returning"]
            if clear:
                self.stream_state = STREAM_IDLE
                self.in_flight = 0
                self.telemetry_release = [0, 0]
            else:
                self.telemetry_release = [0, 0]
                if self.stream_state == STREAM_IDLE:
                    if start_telemetry:
                        full = c["full"]
                        self.half = self.next_half if full[self.next_half] else 1 - self.next_half
                        self.issued = 0
                        self.returned = 0
                        self.stream_state = STREAM_HEADER
                elif self.stream_state == STREAM_HEADER:
                    if c["room"]:
                        self.stream_state = STREAM_BODY
                elif self.stream_state == STREAM_BODY:
                    if c["telemetry_read"]:
                        self.telemetry_reads.append((edge + 3, owner.telemetry_word(self.half, self.issued)))
                        self.issued += 1
                    self.in_flight = (self.in_flight + int(bool(c["telemetry_read"]))
                                      - int(returning is not None)) & 0xF
                    if returning is not None:
                        self.returned += 1
                    if c["last_word"]:
                        self.end_pointer = (response_pointer + 1) & 0xF
                        self.stream_state = STREAM_DRAIN
                else:
                    unsent = (self.end_pointer - response_retired) & 0xF
                    if unsent == 0 or unsent > RESPONSE_WORDS:
                        self.telemetry_release[self.half] = 1
                        self.next_half = 1 - self.half
                        self.stream_state = STREAM_IDLE
            if returning is not None:
                self.telemetry_reads.pop(0)

            # executor registers
            if clear:
                self.waiting = 0
                self.result_valid = 0
            else:
                previous_valid = self.result_valid
                self.result_valid = int(bool(result_next))
                if issue:
                    self.waiting = int(not access.local)
                    self.result_refused = int(access.local and access.answer()[2])
                    self.access_read = int(not access.write)
                    self.access_last = int(bool(access.last))
                    self.access_orphan = int(access.orphan)
                    if access.first:
                        self.words_done = 0
                        self.request_refused = 0
                elif ack:
                    self.waiting = 0
                    self.result_refused = int(answer.answer()[2])
                if previous_valid:
                    self.words_done = words_next
                    self.request_refused = int(bool(refused_next))
            if not clear and result_next:
                self.result_data = access.answer()[:2] if issue else answer.answer()[:2]
            if not clear and issue and access.first:
                self.executor_request = (self.held["request_address"], self.held["length"])
            if issue and not access.local:
                access.answer_edge = owner.answer_edge(access)
                self.in_flight_access = access

            # parser registers, every load from the values before the edge
            item_valid = self.item_valid
            if c["item_load"]:
                self.held = dict(request_address=self.request_address, length=self.length, address=self.address,
                                 local=self.address < 0x00C and self.address not in (0x007, 0x008, 0x00A),
                                 first=self.first,
                                 last=(self.length == 1) if state == CHECK else (self.remaining == 1),
                                 code=self.code, data=request_data)
            if c["address_load"]:
                self.address = self.request_address if state == DECODE else (self.address + 1) & 0xFFF
            if c["check_load"]:
                if state == DECODE:
                    self.length = 0
                    if self.opcode == packets.WRITE:
                        if c["write_length_bad"]:
                            self.code = packets.BAD_LENGTH
                        elif not c["write_fits"]:
                            self.code = packets.OUT_OF_RANGE
                    elif self.opcode == packets.READ:
                        if self.count != 1:
                            self.code = packets.BAD_LENGTH
                        elif c["word_ready"]:
                            self.length = request_data & 0x3F
                    else:
                        self.code = packets.UNKNOWN_OPCODE
                elif state == LENGTH:
                    if c["word_ready"]:
                        self.length = request_data & 0x3F
                elif state == CHECK:
                    if c["read_length_bad"]:
                        self.code = packets.BAD_LENGTH
                    elif not c["read_fits"]:
                        self.code = packets.OUT_OF_RANGE
            if c["item_take"]:
                self.item_valid = 0
            elif clear:
                self.item_valid = int(bool(self.item_valid and self.item_write and not self.item_error))
                self.item_orphan = 1
            elif enable and not self.item_valid:
                self.item_orphan = 0
                self.item_valid = int(bool(c["item_next"]))
                if state == WRITE_WORDS:
                    self.item_error, self.item_write = 0, 1
                elif state in (READ_WORDS, CHECK):
                    self.item_error, self.item_write = 0, 0
                elif state == ERROR:
                    self.item_error, self.item_write = 1, 0
            self.item_valid_before = item_valid
            header = c["header_take"]
            self.step_parser(state, enable, clear, c)
            if header:
                self.opcode = request_data >> 20 & 0xF
                self.count = request_data >> 12 & 0xFF
                self.request_address = request_data & 0xFFF

        # request and response FIFO halves, the handshake and its synchronizers
        link_alive = self.link_core_sync.out
        if link_alive:
            host_view = (self.host_reset_n, self.host_state.state)
            self.core_state.step(core_alive, host_alive_seen, host_state_seen, leave)
            self.host_seen.step(host_view)
            self.request_fifo.step_read(hold, c["request_read"], c["request_read"])
            self.response_fifo.step_write(hold, response_write, response_word)
        if self.link_power_n:
            self.link_core_sync.step(1)
        if self.rst_n:
            self.core_sync.step(1)
        self.state_trace.append((edge, self.core_state.state, self.host_state.state))
        return leave

    def step_parser(self, state, enable, clear, c):
        if clear:
            self.parser_state = HEADER
            self.remaining = 0
            self.first = 0
            return
        if not enable:
            return
        word_ready = c["word_ready"]
        request_data = c["request_data"]
        if state == HEADER:
            if word_ready and not self.item_valid_before and request_data >> 24 == packets.SYNC:
                self.parser_state = DECODE
        elif state == DECODE:
            self.remaining = self.count
            self.first = 1
            if self.opcode == packets.WRITE:
                self.parser_state = ERROR if c["write_length_bad"] or not c["write_fits"] else WRITE_WORDS
            elif self.opcode == packets.READ:
                if self.count != 1:
                    self.parser_state = ERROR
                elif word_ready:
                    self.remaining = 0
                    self.parser_state = CHECK
                else:
                    self.parser_state = LENGTH
            else:
                self.parser_state = ERROR
        elif state == LENGTH:
            if word_ready:
                self.remaining = 0
                self.parser_state = CHECK
        elif state == CHECK:
            if c["read_length_bad"] or not c["read_fits"]:
                self.parser_state = ERROR
            elif not self.item_valid_before:
                self.remaining = (self.length - 1) & 0xFF
                self.first = 0
                self.parser_state = HEADER if self.length == 1 else READ_WORDS
        elif state in (WRITE_WORDS, READ_WORDS):
            if not self.item_valid_before and (state == READ_WORDS or word_ready):
                self.remaining = (self.remaining - 1) & 0xFF
                self.first = 0
                if self.remaining == 0:
                    self.parser_state = HEADER
        elif state == ERROR:
            if not self.item_valid_before:
                self.parser_state = HEADER if self.remaining == 0 else DISCARD
        else:
            if word_ready:
                self.remaining = (self.remaining - 1) & 0xFF
                if self.remaining == 0:
                    self.parser_state = HEADER
