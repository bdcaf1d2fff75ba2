from dataclasses import dataclass

SYNC = 0xA5

WRITE = 1
READ = 2
RESPONSE = 8
TELEMETRY = 9

DONE = 0
REFUSED = 1
UNKNOWN_OPCODE = 2
OUT_OF_RANGE = 3
BAD_LENGTH = 4
RESET = 5

MAX_WORDS = 32


@dataclass(frozen=True)
class Header:
    sync: int
    opcode: int
    count: int
    address: int

    @property
    def valid(self):
        return self.sync == SYNC


def header(opcode, count, address):
    return (SYNC << 24) | ((opcode & 0xF) << 20) | ((count & 0xFF) << 12) | (address & 0xFFF)


def parse_header(word):
    return Header(word >> 24 & 0xFF, word >> 20 & 0xF, word >> 12 & 0xFF, word & 0xFFF)


def status_word(words, code):
    return ((words & 0xFFFF) << 16) | (code & 0xF)


def write_request(address, data):
    return [header(WRITE, len(data), address)] + [word & 0xFFFFFFFF for word in data]


def read_request(address, length):
    return [header(READ, 1, address), length & 0x3F]



def split_packets(words):
    """Split a stream of link words into packets by their header counts."""
    packets = []
    position = 0
    while position < len(words):
        count = parse_header(words[position]).count
        packets.append(words[position:position + 1 + count])
        position += 1 + count
    return packets


def frame_header(pass_number, dropped):
    return ((pass_number & 0xFFFF) << 16) | ((dropped & 0xFF) << 8)
