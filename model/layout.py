def word_address(major, minor):
    return 8 * major + minor // 4


def word_slot(minor):
    return minor % 4


def empty_memory():
    return [[None] * 4 for address in range(256)]


def store(memory, major, minor, sample):
    memory[word_address(major, minor)][word_slot(minor)] = sample


def load(memory, major, minor):
    return memory[word_address(major, minor)][word_slot(minor)]


def pack_word(word):
    value = 0
    for slot, sample in enumerate(word):
        re, im = sample if sample is not None else (0, 0)
        value |= ((re & 0xFFFF) | (im & 0xFFFF) << 16) << (32 * slot)
    return value


def memory_words(memory):
    return [pack_word(word) for word in memory]
