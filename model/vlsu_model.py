"""Reference model of the vector load-store unit"""

from dataclasses import dataclass, replace
import math

LINE_BYTES = 64
GROUP_ELEMENTS = 64
LANES = 8
STREAMS = 4
LOAD_SLOTS = 64
STORE_SLOTS = 16
ADDRESS_BITS = 48
ADDRESS_MASK = (1 << ADDRESS_BITS) - 1
STRIDE_BITS = 32
COUNT_MAX = (1 << 20) - 1
AHEAD_GROUPS = 4
MAX_ELEMENTS_PER_STRIDED_REQUEST = 8

LOAD_LATENCY_CYCLES = 8
LOAD_LATENCY_LIMIT = 11
RELEASE_LATENCY_LIMIT = 2
COMPLETE_AFTER_LAST_LINE = 5
RELEASE_TO_FIRST_WORD = 2

WIDTH_BYTES = {0: 1, 1: 2, 2: 4, 3: 8}

LOAD = "load"
STORE = "store"

# Refusal codes of the STATUS register
ACCEPTED = 0
BASE_NOT_ALIGNED = 1
STRIDE_NOT_ALIGNED = 2
STORE_STRIDE_ZERO = 3
COUNT_ZERO = 4
STREAM_BUSY = 5
STORE_OVERLAP = 6
CORE_IN_RESET = 7


@dataclass(frozen=True)
class Stream:
    number: int
    kind: str
    base: int
    stride: int
    width: int
    count: int

    def address(self, element):
        return (self.base + element * self.stride) & ADDRESS_MASK

    @property
    def groups(self):
        return math.ceil(self.count / GROUP_ELEMENTS)

    def group_size(self, group):
        return min(GROUP_ELEMENTS, self.count - group * GROUP_ELEMENTS)

    def is_unit_stride(self):
        return abs(self.stride) == self.width

    def byte_range(self, first_element=0):
        addresses = [self.address(first_element), self.address(self.count - 1)]
        return min(addresses), max(addresses) + self.width - 1


def width_code(width):
    for code, size in WIDTH_BYTES.items():
        if size == width:
            return code
    raise ValueError(f"no width code for {width} bytes")


# Start and refusal

@dataclass(frozen=True)
class ActiveLoad:
    """An older load: its next unread group (read port) and next untaken group (lanes)."""
    stream: Stream
    next_unread_group: int
    next_untaken_group: int = None

    @property
    def footprint_group(self):
        return self.next_unread_group

    @property
    def anchor_group(self):
        return self.next_unread_group if self.next_untaken_group is None else self.next_untaken_group


@dataclass(frozen=True)
class ActiveStore:
    """An older store and its next unwritten group."""
    stream: Stream
    next_unwritten_group: int

    @property
    def footprint_group(self):
        return self.next_unwritten_group

    @property
    def anchor_group(self):
        return self.next_unwritten_group


def refusal(stream, busy=False, core_in_reset=False, older=()):
    """Code of a start: AHB-domain causes first, lowest code first, then the core-domain ones."""
    ahb_causes = []
    if stream.base % stream.width:
        ahb_causes.append(BASE_NOT_ALIGNED)
    if stream.stride % stream.width:
        ahb_causes.append(STRIDE_NOT_ALIGNED)
    if stream.kind == STORE and stream.stride == 0:
        ahb_causes.append(STORE_STRIDE_ZERO)
    if stream.count == 0:
        ahb_causes.append(COUNT_ZERO)
    if core_in_reset:
        ahb_causes.append(CORE_IN_RESET)
    if ahb_causes:
        return min(ahb_causes)

    if busy:
        return STREAM_BUSY
    if stream.kind == STORE:
        for other in older:
            if store_refused(stream, other):
                return STORE_OVERLAP
    return ACCEPTED


def footprint(other):
    """Byte range of an older stream's groups from its next unread or unwritten group on, or None."""
    first = other.footprint_group * GROUP_ELEMENTS
    if first >= other.stream.count:
        return None
    return other.stream.byte_range(first)


def store_refused(store, other):
    """True when the store overlaps the older stream's footprint and runs ahead of it or faster."""
    source = other.stream
    reach = footprint(other)
    if reach is None:
        return False
    store_low, store_high = store.byte_range()
    if store_high < reach[0] or reach[1] < store_low:
        return False

    # A load of stride 0 reads its bytes until its end, so every overlapping group waits for all of it
    if source.stride == 0:
        return True
    same_direction = (store.stride > 0) == (source.stride > 0)
    if same_direction and abs(store.stride) > abs(source.stride):
        return True

    direction = 1 if source.stride > 0 else -1
    allowance = AHEAD_GROUPS * GROUP_ELEMENTS * abs(source.stride) if source.kind == LOAD else 0
    anchor = source.address(other.anchor_group * GROUP_ELEMENTS)
    return (store.base - anchor) * direction > allowance


# Line requests

@dataclass(frozen=True)
class Request:
    stream: int
    group: int
    index: int
    line: int
    first: int
    count: int
    offset: int
    last: bool

    def elements(self):
        return range(self.first, self.first + self.count)

    def read_tag(self, slot):
        return (self.stream << 12) | (slot << 6) | self.index

    def write_tag(self, pool_index):
        # Write tags come from a pool of 64 shared by all streams
        return (self.stream << 12) | (pool_index & 0x3F)


def requests(stream, group):
    """Line requests of one group, in issue order."""
    result = []
    base_element = group * GROUP_ELEMENTS
    size = stream.group_size(group)
    unit = stream.is_unit_stride()
    element = 0
    while element < size:
        address = stream.address(base_element + element)
        line = address >> 6
        count = 1
        while element + count < size:
            if not unit and count == MAX_ELEMENTS_PER_STRIDED_REQUEST:
                break
            if stream.address(base_element + element + count) >> 6 != line:
                break
            count += 1
        result.append(Request(stream.number, group, len(result), line, element, count,
                              address & (LINE_BYTES - 1), False))
        element += count

    result[-1] = replace(result[-1], last=True)
    return result


def byte_mask(stream, request):
    mask = 0
    for element in request.elements():
        offset = stream.address(request.group * GROUP_ELEMENTS + element) & (LINE_BYTES - 1)
        for byte in range(stream.width):
            mask |= 1 << (offset + byte)
    return mask


# Lane packing

def lane_elements(size, lane):
    return [element for element in range(size) if element % LANES == lane]


def lane_word_count(size, lane, width):
    return math.ceil(len(lane_elements(size, lane)) * width / 8)


def pack_lane(values, lane, width):
    """Words of one lane for a group whose element values are given, as (word, last) pairs."""
    elements = lane_elements(len(values), lane)
    per_word = 8 // width
    words = [0] * math.ceil(len(elements) * width / 8)
    value_mask = (1 << (8 * width)) - 1
    for k, element in enumerate(elements):
        words[k // per_word] |= (values[element] & value_mask) << (8 * width * (k % per_word))
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def unpack_lane(words, lane, width, size):
    """Element values of one lane from its (word, last) pairs, keyed by element."""
    per_word = 8 // width
    value_mask = (1 << (8 * width)) - 1
    result = {}
    for k, element in enumerate(lane_elements(size, lane)):
        word, _ = words[k // per_word]
        result[element] = (word >> (8 * width * (k % per_word))) & value_mask
    return result


def last_error(words, lane, width, size):
    """True when a lane's store words mark the last word anywhere but at its final word."""
    expected = lane_word_count(size, lane, width)
    marks = [last for _, last in words]
    return len(marks) != expected or any(mark != (index == expected - 1) for index, mark in enumerate(marks))


# Memory

class Memory:
    def __init__(self, initial=None):
        self.bytes = dict(initial or {})

    def read_byte(self, address):
        return self.bytes.get(address & ADDRESS_MASK, 0)

    def read(self, address, width):
        value = 0
        for byte in range(width):
            value |= self.read_byte(address + byte) << (8 * byte)
        return value

    def write(self, address, width, value):
        for byte in range(width):
            self.bytes[(address + byte) & ADDRESS_MASK] = (value >> (8 * byte)) & 0xFF

    def read_line(self, line):
        return bytes(self.read_byte((line << 6) + byte) for byte in range(LINE_BYTES))

    def write_line(self, line, data, mask):
        for byte in range(LINE_BYTES):
            if mask >> byte & 1:
                self.bytes[(line << 6) + byte] = data[byte]


def element_value(data, offset, width):
    return int.from_bytes(data[offset:offset + width], "little")


def load_group(stream, group, memory):
    """Element values of a group as the unit builds them from its line responses."""
    values = [None] * stream.group_size(group)
    for request in requests(stream, group):
        data = memory.read_line(request.line)
        for element in request.elements():
            offset = stream.address(group * GROUP_ELEMENTS + element) & (LINE_BYTES - 1)
            values[element] = element_value(data, offset, stream.width)
    return values


def load_lane_words(stream, group, memory):
    """Words at every lane's load chaining port for one group."""
    values = load_group(stream, group, memory)
    return [pack_lane(values, lane, stream.width) for lane in range(LANES)]


def write_requests(stream, group, values):
    """Write requests of a group as (request, data, mask), the data zero outside the mask."""
    result = []
    for request in requests(stream, group):
        data = bytearray(LINE_BYTES)
        for element in request.elements():
            offset = stream.address(group * GROUP_ELEMENTS + element) & (LINE_BYTES - 1)
            value = values[element] & ((1 << (8 * stream.width)) - 1)
            data[offset:offset + stream.width] = value.to_bytes(stream.width, "little")
        result.append((request, bytes(data), byte_mask(stream, request)))
    return result


def store_group(stream, group, lane_words, memory):
    """Apply a store group given by the lanes' words, through its write requests."""
    size = stream.group_size(group)
    values = [None] * size
    for lane in range(LANES):
        values_of_lane = unpack_lane(lane_words[lane], lane, stream.width, size)
        for element, value in values_of_lane.items():
            values[element] = value
    for request, data, mask in write_requests(stream, group, values):
        memory.write_line(request.line, data, mask)


# Program order

def run_program(program, memory):
    """Run streams in program order; a store's data is a list or a function of earlier loads.

    Returns the element values of every load stream, keyed by position in the program.
    """
    loads = {}
    for position, (stream, data) in enumerate(program):
        if stream.kind == LOAD:
            loads[position] = [memory.read(stream.address(element), stream.width)
                               for element in range(stream.count)]
        else:
            values = data(loads) if callable(data) else data
            for element in range(stream.count):
                memory.write(stream.address(element), stream.width, values[element])
    return loads


def run_program_by_lines(program, memory):
    """The same program through line requests, lane words and masked writes."""
    loads = {}
    for position, (stream, data) in enumerate(program):
        if stream.kind == LOAD:
            values = []
            for group in range(stream.groups):
                words = load_lane_words(stream, group, memory)
                size = stream.group_size(group)
                merged = {}
                for lane in range(LANES):
                    merged.update(unpack_lane(words[lane], lane, stream.width, size))
                values.extend(merged[element] for element in range(size))
            loads[position] = values
        else:
            values = data(loads) if callable(data) else data
            for group in range(stream.groups):
                start = group * GROUP_ELEMENTS
                group_values = values[start:start + stream.group_size(group)]
                words = [pack_lane(group_values, lane, stream.width) for lane in range(LANES)]
                store_group(stream, group, words, memory)
    return loads


# Rates

def lines_per_group(stream, group=0):
    return len(requests(stream, group))


def read_cycles(stream):
    """Cycles at the read port with the memory and lanes always ready."""
    cycles = sum(lines_per_group(stream, group) for group in range(stream.groups))
    if stream.count % GROUP_ELEMENTS:
        cycles += 1
    return cycles


def new_data_share(stream, group=1):
    """Share of a group's line requests that bring a line new to the stream."""
    lines = [request.line for request in requests(stream, group)]
    previous = {request.line for request in requests(stream, group - 1)} if group else set()
    return len(set(lines) - previous) / len(lines)


def rate_table(groups=16):
    """Lines per group and the share of new data for unit-stride streams of every width."""
    rows = []
    for width in (1, 2, 4, 8):
        count = groups * GROUP_ELEMENTS
        aligned = Stream(0, LOAD, 0, width, width, count)
        unaligned = Stream(0, LOAD, width, width, width, count)
        rows.append({
            "width_bits": 8 * width,
            "aligned_lines_per_group": lines_per_group(aligned, 1),
            "aligned_share_pct": round(100 * new_data_share(aligned)),
            "unaligned_lines_per_group": lines_per_group(unaligned, 1),
            "unaligned_share_pct": round(100 * new_data_share(unaligned)),
            "aligned_line_pct": 100 * count * width // LINE_BYTES // read_cycles(aligned),
        })
    return rows


def load_latency_from_release(release_latency):
    return release_latency + COMPLETE_AFTER_LAST_LINE + RELEASE_TO_FIRST_WORD


if __name__ == "__main__":
    print("width  aligned  share  unaligned  share  line_pct")
    for row in rate_table():
        print(f"{row['width_bits']:5d}  {row['aligned_lines_per_group']:7d}  {row['aligned_share_pct']:4d}%"
              f"  {row['unaligned_lines_per_group']:9d}  {row['unaligned_share_pct']:4d}%  {row['aligned_line_pct']:8d}")
