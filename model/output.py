"""Bin words as they leave on bin_data."""

LAST_BIN = 2047


def bin_word(real0, imag0, real1, imag1, index, number):
    word = real0 & 0xFFF
    word |= (imag0 & 0xFFF) << 12
    word |= (real1 & 0xFFF) << 24
    word |= (imag1 & 0xFFF) << 36
    word |= (index & 0x7FF) << 48
    word |= int(index == LAST_BIN) << 59
    word |= (number & 0xF) << 60
    return word


def symbol_words(port0, port1, number):
    return [bin_word(int(port0.real[m]), int(port0.imag[m]), int(port1.real[m]), int(port1.imag[m]), m, number)
            for m in range(port0.real.size)]


def unpack(word):
    def field(shift, bits):
        value = (word >> shift) & ((1 << bits) - 1)
        return value - (1 << bits) if value >> (bits - 1) else value

    return {
        "real0": field(0, 12), "imag0": field(12, 12),
        "real1": field(24, 12), "imag1": field(36, 12),
        "index": (word >> 48) & 0x7FF, "last": (word >> 59) & 1, "number": (word >> 60) & 0xF,
    }
