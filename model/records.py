from collections import namedtuple

Record = namedtuple("Record", "vx vy tile failed parity")


def pack_record(record):
    word = record.vx & 0xFFF
    word |= (record.vy & 0xFFF) << 12
    word |= record.tile << 24
    word |= record.failed << 30
    word |= record.parity << 31
    return word


def signed12(field):
    return field - 4096 if field & 0x800 else field


def unpack_record(word):
    return Record(signed12(word & 0xFFF), signed12((word >> 12) & 0xFFF), (word >> 24) & 63, (word >> 30) & 1, word >> 31)


def is_last(record):
    return record.tile == 58
