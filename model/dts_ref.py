#!/usr/bin/env python3
# DTS reference model

import argparse
import random
import sys
from dataclasses import dataclass, field

ADDRESS_MASK = (1 << 48) - 1
WORD_MASK = (1 << 64) - 1
MEMORY_MULTIPLIER = 0x9E3779B97F4A7C15
HASH_BASIS = 0xCBF29CE484222325
HASH_PRIME = 0x100000001B3
LINE = 64


def memory_byte(address):
    return (((address & ADDRESS_MASK) * MEMORY_MULTIPLIER) & WORD_MASK) >> 56


def beat_hash(data):
    value = HASH_BASIS
    for byte in data:
        value = ((value ^ byte) * HASH_PRIME) & WORD_MASK
    return value


def quantum_units(setting):
    return 64 if setting == 0 or setting > 64 else setting


@dataclass
class Datatype:
    block_length: int
    count1: int
    count2: int
    count3: int
    stride1: int
    stride2: int
    stride3: int
    extent: int

    def element_bytes(self):
        return self.block_length * self.count1 * self.count2 * self.count3


@dataclass
class Message:
    ident: int
    datatype: int
    message_class: int
    limit: int
    elements: int
    base: int
    reads: list = field(default_factory=list)
    beats: list = field(default_factory=list)


def blocks(datatype, base, elements):
    """Yield (address, length) of each block in datatype order."""
    for element in range(elements):
        for index3 in range(datatype.count3):
            for index2 in range(datatype.count2):
                for index1 in range(datatype.count1):
                    address = (base + element * datatype.extent + index3 * datatype.stride3
                               + index2 * datatype.stride2 + index1 * datatype.stride1)
                    yield address & ADDRESS_MASK, datatype.block_length


def quanta(datatype, message, class_quantum):
    """Split the message into quanta, each a list of (address, length) pieces."""
    size = LINE * min(quantum_units(class_quantum), quantum_units(message.limit))
    result = [[]]
    room = size
    for address, length in blocks(datatype, message.base, message.elements):
        while length:
            if room == 0:
                result.append([])
                room = size
            take = min(length, room)
            result[-1].append((address, take))
            address = (address + take) & ADDRESS_MASK
            length -= take
            room -= take
    return result


def quantum_reads(pieces):
    """Cut pieces at line ends and join segments that continue the open read in its line."""
    reads = []
    open_read = None
    for address, length in pieces:
        while length:
            take = min(length, LINE - address % LINE)
            if open_read and open_read[0] + open_read[1] == address and address % LINE != 0:
                open_read[1] += take
            else:
                if open_read:
                    reads.append(tuple(open_read))
                open_read = [address, take]
            address = (address + take) & ADDRESS_MASK
            length -= take
    if open_read:
        reads.append(tuple(open_read))
    return reads


def quantum_beats(pieces, last_quantum):
    """Pack one quantum into beats of (sop, eop, last, bytes, hash)."""
    data = bytearray()
    for address, length in pieces:
        data.extend(memory_byte(address + i) for i in range(length))
    beats = []
    count = (len(data) + LINE - 1) // LINE
    for beat in range(count):
        chunk = data[beat * LINE:(beat + 1) * LINE]
        end = beat == count - 1
        beats.append((beat == 0, end, end and last_quantum, len(chunk), beat_hash(chunk)))
    return beats


def expect(datatypes, message, class_quanta):
    """Fill in the reads and beats that a message gives."""
    parts = quanta(datatypes[message.datatype], message, class_quanta[message.message_class])
    message.reads = []
    message.beats = []
    for number, pieces in enumerate(parts):
        message.reads.extend(quantum_reads(pieces))
        message.beats.extend(quantum_beats(pieces, number == len(parts) - 1))


def random_datatype(generator):
    block_length = generator.choice([1, 3, 8, 16, 24, 40, 64, 100, 130, 200])
    counts = [generator.randint(1, 6), generator.randint(1, 4), generator.randint(1, 3)]
    span = block_length * 2 + 64
    strides = [generator.choice([-1, 1]) * generator.randint(block_length, span),
               generator.choice([-1, 1]) * generator.randint(span, 8 * span),
               generator.choice([-1, 1]) * generator.randint(8 * span, 64 * span)]
    extent = generator.choice([-1, 1]) * generator.randint(1, 256 * span)
    return Datatype(block_length, *counts, *strides, extent)


def generate(seed, message_count, datatype_count):
    generator = random.Random(seed)
    class_quanta = [generator.randint(1, 8), generator.randint(1, 8)]
    datatypes = {}
    for number in range(datatype_count):
        datatypes[16 + number * 7] = random_datatype(generator)
    identifiers = generator.sample(range(256), message_count)
    messages = []
    for number, ident in enumerate(identifiers):
        datatype = generator.choice(sorted(datatypes))
        elements = max(1, min(8, 6000 // datatypes[datatype].element_bytes()))
        region = (number + 1) << 40
        message = Message(ident, datatype, generator.randint(0, 1),
                          generator.choice([0, 1, 2, 3, 5, 9, 64, 100]),
                          generator.randint(1, elements),
                          region + (1 << 39) + generator.randint(0, 255))
        expect(datatypes, message, class_quanta)
        messages.append(message)
        print(f"message {ident}: datatype {datatype}, class {message.message_class}, "
              f"{len(message.reads)} reads, {len(message.beats)} beats")
    return class_quanta, datatypes, messages


def hex48(value):
    return f"{value & ADDRESS_MASK:012x}"


def write_vectors(path, command, class_quanta, datatypes, messages):
    with open(path, "w") as out:
        out.write("# DTS random vectors\n")
        out.write(f"# Generated by model/dts_ref.py, do not edit: {command}\n")
        out.write(f"quanta {class_quanta[0]} {class_quanta[1]}\n")
        for ident, shape in sorted(datatypes.items()):
            out.write(f"datatype {ident} {shape.block_length} {shape.count1} {shape.count2} {shape.count3} "
                      f"{hex48(shape.stride1)} {hex48(shape.stride2)} {hex48(shape.stride3)} "
                      f"{hex48(shape.extent)}\n")
        for message in messages:
            out.write(f"message {message.ident} {message.datatype} {message.message_class} "
                      f"{message.limit} {message.elements} {hex48(message.base)}\n")
            for address, length in message.reads:
                out.write(f"read {message.ident} {hex48(address)} {length}\n")
            for sop, eop, last, length, value in message.beats:
                form = (sop << 9) | (eop << 8) | (last << 7) | length
                out.write(f"beat {message.ident} {form:03x} {value:016x}\n")


def main():
    parser = argparse.ArgumentParser(description="DTS reference model")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--messages", type=int, default=48)
    parser.add_argument("--datatypes", type=int, default=12)
    parser.add_argument("--output", default="tests/cases/dts_random.vec")
    arguments = parser.parse_args()

    command = f"python3 model/dts_ref.py --seed {arguments.seed} --messages {arguments.messages} " \
              f"--datatypes {arguments.datatypes} --output {arguments.output}"
    print(f"dts_ref: seed {arguments.seed}, {arguments.messages} messages, {arguments.datatypes} datatypes")
    class_quanta, datatypes, messages = generate(arguments.seed, arguments.messages, arguments.datatypes)
    write_vectors(arguments.output, command, class_quanta, datatypes, messages)
    reads = sum(len(message.reads) for message in messages)
    beats = sum(len(message.beats) for message in messages)
    print(f"dts_ref: quanta {class_quanta}, {reads} reads, {beats} beats written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
