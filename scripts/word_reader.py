"""Words of a view file, read one at a time"""


class WordReader:
    """Walk (line, word) pairs, and raise the class's error with the line"""

    error = Exception

    def __init__(self, path, words):
        self.path = path
        self.words = list(words)
        self.position = 0

    def fail(self, message):
        line = self.words[max(min(self.position, len(self.words)) - 1, 0)][0] if self.words else 0
        raise self.error(f"{self.path}, line {line}: {message}")

    def peek(self):
        return self.words[self.position][1] if self.position < len(self.words) else None

    def next(self):
        if self.position >= len(self.words):
            self.fail("unexpected end of file")
        self.position += 1
        return self.words[self.position - 1][1]
