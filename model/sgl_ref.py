from dataclasses import dataclass, field

PAGE = 4096
BEAT = 64
READS_OUTSTANDING = 32
PREFETCH_DESTINATION = 4
PREFETCH_READS = 32
TABLE_READ = 64

OK = 0
KEY_FAULT = 1
TRANSLATION_FAULT = 2
READ_ERROR = 3
MALFORMED = 4


class Fault(Exception):
    def __init__(self, code):
        super().__init__(code)
        self.code = code


@dataclass(frozen=True)
class Window:
    reads: int
    tag_width: int

    @property
    def sequence_bits(self):
        return self.tag_width - 3


RELEASE = Window(reads=READS_OUTSTANDING, tag_width=8)
DEEP = Window(reads=512, tag_width=12)
CONFIGURATIONS = {"release": RELEASE, "deep": DEEP}


@dataclass
class Element:
    va: int
    length: int
    key: int


@dataclass
class Packet:
    wqe_id: int
    qp: int
    data: bytearray = field(default_factory=bytearray)
    eom: bool = False
    err: bool = False

    def beats(self):
        if not self.data:
            return [dict(bytes=0, sop=True, eop=True, eom=self.eom, err=self.err)]
        count = -(-len(self.data) // BEAT)
        result = []
        for index in range(count):
            last = index == count - 1
            size = min(BEAT, len(self.data) - index * BEAT)
            result.append(dict(bytes=size, sop=index == 0, eop=last,
                               eom=last and self.eom, err=last and self.err))
        return result


@dataclass
class Status:
    wqe_id: int
    qp: int
    code: int
    length: int


@dataclass
class Read:
    address: int
    length: int
    tag: int
    error: bool = False


# bytes never written read as the low byte of their address, so that a
# test can give its expected data as address ranges
class HostMemory:
    def __init__(self, segments=(), errors=()):
        self.bytes = {}
        for address, data in segments:
            self.write(address, data)
        self.errors = list(errors)

    def write(self, address, data):
        for offset, value in enumerate(data):
            self.bytes[address + offset] = value

    def read(self, address, length):
        data = bytes(self.bytes.get(a, a & 0xFF) for a in range(address, address + length))
        failed = any(address < start + size and start < address + length
                     for start, size in self.errors)
        return data, failed


def field_bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def encode_element(va, length, key, chain=False):
    return va | length << 64 | key << 96 | int(chain) << 120


def encode_pointer(address, count):
    return address | count << 64


def encode_wqe(wqe_id, qp, mtu, elements=None, table=None):
    header = wqe_id | qp << 16 | mtu << 24
    if table is not None:
        header |= 1 << 27
        return [header | encode_pointer(*table) << 128]
    header |= len(elements) << 28
    words = [encode_element(*e) for e in elements]
    beats = [header | words[0] << 128]
    if len(words) > 1:
        beats.append(words[1] | (words[2] if len(words) > 2 else 0) << 128)
    if len(words) > 3:
        beats.append(words[3])
    return beats


def encode_table(entries):
    data = bytearray()
    for entry in entries:
        data += encode_element(*entry).to_bytes(16, "little")
    return bytes(data)


# timing, credits and arbitration are left out, so only the order within a
# lane is defined
class Engine:
    def __init__(self, memory, keys, pages, num_lanes=4, window=RELEASE):
        self.memory = memory
        self.keys = keys
        self.pages = pages
        self.num_lanes = num_lanes
        self.window = window
        self.reads = {lane: [] for lane in range(num_lanes)}
        self.table_reads = []
        self.packets = {lane: [] for lane in range(num_lanes)}
        self.statuses = {lane: [] for lane in range(num_lanes)}
        self.sequence = [0] * (PREFETCH_DESTINATION + 1)

    # the prefetcher keeps its 32 reads in either window
    def tag(self, destination):
        modulo = PREFETCH_READS if destination == PREFETCH_DESTINATION else self.window.reads
        seq = self.sequence[destination]
        self.sequence[destination] = (seq + 1) % modulo
        return destination << self.window.sequence_bits | seq

    # element walk

    def table_entries(self, address, count, level):
        if count == 0 or address % 16 or address >> 64:
            raise Fault(MALFORMED)
        end = address + 16 * count
        position = address
        while position < end:
            stop = min(end, (position // TABLE_READ + 1) * TABLE_READ)
            data, failed = self.memory.read(position, stop - position)
            self.table_reads.append(Read(position, stop - position,
                                         self.tag(PREFETCH_DESTINATION), failed))
            if failed:
                raise Fault(READ_ERROR)
            for offset in range(0, stop - position, 16):
                word = int.from_bytes(data[offset:offset + 16], "little")
                if field_bits(word, 120, 120):
                    if level == 3:
                        raise Fault(MALFORMED)
                    yield from self.table_entries(field_bits(word, 63, 0),
                                                  field_bits(word, 79, 64), level + 1)
                    return
                yield word
            position = stop

    def elements(self, beats):
        header = beats[0]
        table = field_bits(header, 27, 27)
        count = field_bits(header, 30, 28)
        if field_bits(header, 26, 24) > 4:
            raise Fault(MALFORMED)
        if table:
            if len(beats) != 1:
                raise Fault(MALFORMED)
            pointer = field_bits(header, 255, 128)
            words = self.table_entries(field_bits(pointer, 63, 0),
                                       field_bits(pointer, 79, 64), 1)
        else:
            if count == 0 or count > 4 or len(beats) != [1, 2, 2, 3][count - 1]:
                raise Fault(MALFORMED)
            slots = [field_bits(header, 255, 128)]
            for beat in beats[1:]:
                slots += [field_bits(beat, 127, 0), field_bits(beat, 255, 128)]
            words = slots[:count]
        for word in words:
            element = Element(field_bits(word, 63, 0), field_bits(word, 95, 64),
                              field_bits(word, 119, 96))
            if element.length == 0 or element.va >> 48:
                raise Fault(MALFORMED)
            yield element

    # gather

    def check_key(self, element):
        region = self.keys.get(element.key)
        if region is None:
            raise Fault(KEY_FAULT)
        base, length = region
        if not (base <= element.va and element.va + element.length <= base + length):
            raise Fault(KEY_FAULT)

    def translate(self, va):
        frame = self.pages.get(va // PAGE)
        if frame is None:
            raise Fault(TRANSLATION_FAULT)
        return frame * PAGE + va % PAGE

    def run(self, wqes):
        for beats in wqes:
            self.run_wqe(beats)
        return self

    def run_wqe(self, beats):
        header = beats[0]
        wqe_id = field_bits(header, 15, 0)
        qp = field_bits(header, 23, 16)
        lane = qp % self.num_lanes
        mtu = BEAT * 4 << field_bits(header, 26, 24)
        packets = self.packets[lane]
        packet = Packet(wqe_id, qp)
        sent = 0
        read_error = False
        code = OK
        try:
            for element in self.elements(beats):
                if sent + element.length >= 1 << 32:
                    raise Fault(MALFORMED)
                self.check_key(element)
                va = element.va
                left = element.length
                while left:
                    size = min(left, PAGE - va % PAGE, mtu - sent % mtu)
                    address = self.translate(va)
                    data, failed = self.memory.read(address, size)
                    self.reads[lane].append(Read(address, size, self.tag(lane), failed))
                    packet.data += data
                    packet.err |= failed
                    read_error |= failed
                    sent += size
                    va += size
                    left -= size
                    if sent % mtu == 0:
                        packets.append(packet)
                        packet = Packet(wqe_id, qp)
        except Fault as fault:
            code = fault.code
        if code != OK:
            packet.err = True
            packet.eom = True
            packets.append(packet)
        elif packet.data:
            packet.eom = True
            packets.append(packet)
        else:
            packets[-1].eom = True
        if code == OK and read_error:
            code = READ_ERROR
        self.statuses[lane].append(Status(wqe_id, qp, code, sent))


def run_case(case):
    errors = [(int(address, 0), size) for address, size in case.get("read_errors", [])]
    memory = HostMemory(errors=errors)
    for address, hexdata in case.get("memory", []):
        memory.write(int(address, 0), bytes.fromhex(hexdata))
    for table in case.get("tables", []):
        entries = [[int(str(v), 0) for v in entry] for entry in table["entries"]]
        memory.write(int(table["address"], 0), encode_table(entries))
    keys = {int(k, 0): (int(v[0], 0), int(v[1], 0)) for k, v in case.get("keys", {}).items()}
    pages = {int(k, 0): int(v, 0) for k, v in case.get("pages", {}).items()}
    wqes = []
    for wqe in case["wqes"]:
        if "beats" in wqe:
            wqes.append([int(b, 0) for b in wqe["beats"]])
        elif "table" in wqe:
            address, count = wqe["table"]
            wqes.append(encode_wqe(wqe["id"], wqe["qp"], wqe["mtu"],
                                   table=(int(address, 0), count)))
        else:
            elements = [(int(va, 0), length, key) for va, length, key in wqe["elements"]]
            wqes.append(encode_wqe(wqe["id"], wqe["qp"], wqe["mtu"], elements=elements))
    window = CONFIGURATIONS[case.get("configuration", "release")]
    return Engine(memory, keys, pages, case.get("num_lanes", 4), window).run(wqes)
