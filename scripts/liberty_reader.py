# ============================================================================
# liberty_reader.py  Liberty text as nested groups, for the project's checks
# ============================================================================
#
# Read by scripts/check_handoff_liberty.py (the block's timing models) and
# scripts/cone_equiv.py (cell functions). A simple attribute keeps its one
# value as a string; a complex attribute keeps its arguments as a list.

import re

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"\\]+)', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, where):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        quoted, mark, word = match.groups()
        if quoted is not None:
            yield quoted[1:-1]
        elif mark is not None:
            yield mark
        elif word is not None:
            yield word
    if text[position:].strip():
        raise LibertyError(f"{where}: unreadable Liberty text at offset {position}: {text[position:position + 40]!r}")


class Reader:
    def __init__(self, text, where):
        self.stream = list(tokens(text, where))
        self.index = 0
        self.where = where

    def take(self):
        if self.index >= len(self.stream):
            raise LibertyError(f"{self.where}: Liberty text ends inside a statement or group")
        self.index += 1
        return self.stream[self.index - 1]

    def next_is(self, mark):
        return self.index < len(self.stream) and self.stream[self.index] == mark

    def statement(self, parent):
        """One statement into parent; the group that it opened, if any"""
        name = self.take()
        mark = self.take()
        # Some libraries end a simple attribute with the line, not with ';'
        if mark == ":":
            parent.attributes[name] = self.take()
            if self.next_is(";"):
                self.index += 1
            return None
        if mark != "(":
            raise LibertyError(f"{self.where}: expected '(' or ':' after {name}, found {mark!r}")
        args = []
        while (token := self.take()) != ")":
            if token != ",":
                args.append(token)
        if self.next_is("{"):
            self.index += 1
            group = Group(name, args)
            while not self.next_is("}"):
                self.statement(group)
            self.index += 1
            parent.groups.append(group)
            return group
        if self.next_is(";"):
            self.index += 1
        parent.attributes.setdefault(name, args)
        return None


def first_group(text, where):
    """The first group statement of the text; whatever follows it is left alone"""
    group = Reader(text, where).statement(Group("text", []))
    if group is None:
        raise LibertyError(f"{where}: no group found")
    return group


def read_library(text, where):
    """The one library group of a whole Liberty file"""
    reader = Reader(text, where)
    top = Group("file", [])
    while reader.index < len(reader.stream):
        reader.statement(top)
    libraries = top.all("library")
    if len(libraries) != 1:
        raise LibertyError(f"{where}: expected one library group, found {len(libraries)}")
    return libraries[0]
