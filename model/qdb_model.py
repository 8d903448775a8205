from collections import deque

NUM_TILES = 8
TILE_CORES = 4
NUM_CORES = NUM_TILES * TILE_CORES
QDEPTH = 12
MAX_OUTSTANDING = 16
SLOTS = 128
MAX_ISSUE = 65535
RATE_STEPS = {0: (1, 1), 1: (1, 2), 2: (2, 1), 3: (2, 2), 4: (2, 4), 5: (4, 2), 6: (4, 4), 7: (4, 4)}


# quad format

def make_quad(x, y, rate=0, last=False, coverage=0xFFFF, prim=0):
    return ((x & 0xFFF)
            | (y & 0xFFF) << 12
            | (rate & 0x7) << 24
            | int(bool(last)) << 27
            | (coverage & 0xFFFF) << 28
            | (prim & 0xFFFFF) << 44)


def quad_x(quad):
    return quad & 0xFFF


def quad_y(quad):
    return (quad >> 12) & 0xFFF


def quad_rate(quad):
    return (quad >> 24) & 0x7


def quad_last(quad):
    return bool((quad >> 27) & 1)


def quad_coverage(quad):
    return (quad >> 28) & 0xFFFF


def quad_prim(quad):
    return (quad >> 44) & 0xFFFFF


def make_region(ry, rx):
    return (ry & 0xFF) << 8 | (rx & 0xFF)


def region_of(quad):
    return make_region(quad_y(quad) >> 4, quad_x(quad) >> 4)


def slot_of(region):
    ry = region >> 8
    rx = region & 0xFF
    return (ry & 1) << 6 | (rx + 47 * (ry >> 1)) % 64


def region_quads(ry, rx, rate=0, coverage=0xFFFF):
    width, height = RATE_STEPS[rate]
    return [make_quad(rx * 16 + column, ry * 16 + row, rate, False, coverage)
            for row in range(0, 16, height)
            for column in range(0, 16, width)]


# cost rule

def covered_pixels(quad):
    coverage = quad_coverage(quad)
    count = sum(1 for pixel in range(4) if (coverage >> (4 * pixel)) & 0xF)
    return max(count, 1)


def reset_cost_table():
    return [[pixels for pixels in range(1, 5)] for _ in range(7)]


def cost_index(quad):
    return min(quad_rate(quad), 6) * 4 + covered_pixels(quad) - 1


def cost_of(table, quad):
    return table[min(quad_rate(quad), 6)][covered_pixels(quad) - 1]


def cost_words(table):
    words = []
    for rate in range(7):
        words.append(sum((table[rate][pixels] & 0x3F) << (8 * pixels) for pixels in range(4)))
    return words


# picks

def rotating_pick(values, eligible, pointer):
    count = len(values)
    winner = None
    for step in range(count):
        index = (pointer + step) % count
        if not eligible[index]:
            continue
        if winner is None or values[index] < values[winner]:
            winner = index
    if winner is None:
        return None, pointer
    return winner, (winner + 1) % count


class Core:

    def __init__(self, limit=4):
        self.limit = limit
        self.queue = deque()
        self.costs = deque()
        self.held = 0
        self.outstanding = 0
        self.backlog = 0

    def has_room(self):
        return len(self.queue) < QDEPTH

    def can_dispatch(self):
        return bool(self.queue) and self.held < self.limit and self.outstanding < MAX_OUTSTANDING

    def dispatch(self):
        quad, cost = self.queue.popleft()
        self.held += 1
        self.outstanding += 1
        self.costs.append(cost)
        return quad

    # a pulse counts the quad whose disp_valid is in the pulse's own cycle, so dispatch() comes first
    def credit(self):
        if self.held == 0:
            return
        self.held -= 1
        self.backlog -= self.costs.popleft()

    def forward_completion(self):
        self.outstanding -= 1


class Tile:

    def __init__(self, table=None, limits=(4, 4, 4, 4)):
        self.table = [row[:] for row in (table or reset_cost_table())]
        self.cores = [Core(limit) for limit in limits]
        self.pointer = 0

    def backlog(self):
        return sum(core.backlog for core in self.cores)

    def pick(self, quad):
        backlogs = [core.backlog for core in self.cores]
        room = [core.has_room() for core in self.cores]
        winner, self.pointer = rotating_pick(backlogs, room, self.pointer)
        if winner is None:
            return None
        cost = cost_of(self.table, quad)
        self.cores[winner].queue.append((quad, cost))
        self.cores[winner].backlog += cost
        return winner


class EnginePicker:

    def __init__(self, table=None):
        self.table = [row[:] for row in (table or reset_cost_table())]
        self.reported = [0] * NUM_TILES
        self.sent = [deque() for _ in range(NUM_TILES)]
        self.pointer = 0

    def predicted(self, tile):
        return self.reported[tile] + sum(self.sent[tile])

    def credits(self, tile):
        return 4 - len(self.sent[tile])

    def pick(self, quad):
        values = [self.predicted(tile) for tile in range(NUM_TILES)]
        eligible = [self.credits(tile) > 0 for tile in range(NUM_TILES)]
        winner, self.pointer = rotating_pick(values, eligible, self.pointer)
        if winner is not None:
            self.sent[winner].append(cost_of(self.table, quad))
        return winner

    def credit_return(self, tile, reported):
        self.sent[tile].popleft()
        self.reported[tile] = reported


class Dispatcher:
    # settled block: every quad reaches its core before the next is picked
    def __init__(self, table=None, limits=None):
        self.table = [row[:] for row in (table or reset_cost_table())]
        limits = limits or [4] * NUM_CORES
        self.engine = EnginePicker(self.table)
        self.tiles = [Tile(self.table, limits[4 * tile:4 * tile + 4]) for tile in range(NUM_TILES)]

    def send(self, quad):
        tile = self.engine.pick(quad)
        local = self.tiles[tile].pick(quad)
        self.tiles[tile].cores[local].dispatch()
        self.engine.credit_return(tile, self.tiles[tile].backlog())
        return 4 * tile + local

    def credit(self, core):
        tile = self.tiles[core // 4]
        tile.cores[core % 4].credit()
        self.engine.reported[core // 4] = tile.backlog()

    def complete(self, core):
        self.tiles[core // 4].cores[core % 4].forward_completion()


# region scoreboard

FREE = "free"
OPEN = "open"
CLOSED = "closed"
RELEASING = "releasing"


class Slot:

    def __init__(self):
        self.state = FREE
        self.region = None
        self.issue = 0
        self.sealed = False
        self.fresh = True
        self.retire_region = None
        self.retire = 0


class Scoreboard:

    def __init__(self):
        self.slots = [Slot() for _ in range(SLOTS)]
        self.order = deque()
        self.open_slot = None
        self.open_sealed = False
        self.err_region = 0
        self.releasing = None

    def close(self):
        if self.open_slot is None:
            return
        slot = self.slots[self.open_slot]
        slot.state = CLOSED
        slot.sealed = self.open_sealed
        self.open_slot = None
        self.open_sealed = False

    def idle(self):
        self.close()

    def admit(self, quad):
        region = region_of(quad)
        number = slot_of(region)
        slot = self.slots[number]
        if self.open_slot is not None and not self.open_sealed and slot.region == region and self.open_slot == number:
            outcome = "join"
        else:
            self.close()
            if slot.state == FREE:
                slot.state = OPEN
                slot.region = region
                slot.issue = 0
                slot.sealed = False
                slot.fresh = True
                slot.retire_region = None
                slot.retire = 0
                self.order.append(number)
                outcome = "open"
            elif slot.state == CLOSED and slot.region == region and not slot.sealed and slot.issue < MAX_ISSUE:
                slot.state = OPEN
                outcome = "rejoin"
            else:
                return "wait"
            self.open_slot = number
        slot.issue += 1
        if quad_last(quad) or slot.issue == MAX_ISSUE:
            self.open_sealed = True
            self.close()
        return outcome

    def complete(self, region, count=1):
        slot = self.slots[slot_of(region)]
        if slot.state == FREE:
            self.err_region += count
            return False
        if not slot.fresh and slot.retire_region != region:
            self.err_region += count
            return False
        if slot.fresh:
            slot.retire_region = region
            slot.fresh = False
        slot.retire += count
        return True

    def releasable(self):
        if self.releasing is not None or not self.order:
            return None
        slot = self.slots[self.order[0]]
        if slot.state == CLOSED and slot.retire % 2048 == slot.issue % 2048:
            return slot.region
        return None

    def start_release(self):
        region = self.releasable()
        if region is None:
            return None
        self.slots[self.order[0]].state = RELEASING
        self.releasing = region
        return region

    def finish_release(self):
        region = self.releasing
        self.slots[self.order.popleft()].state = FREE
        self.releasing = None
        return region

    def release(self):
        if self.start_release() is None:
            return None
        return self.finish_release()

    def release_all(self):
        released = []
        while True:
            region = self.release()
            if region is None:
                return released
            released.append(region)

    def idle_state(self):
        return self.open_slot is None and not self.order


# events: ("quad", quad), ("idle",), ("complete", region), ("release",)
def run_visits(events):
    board = Scoreboard()
    retires = []
    waits = 0
    for event in events:
        if event[0] == "quad":
            if board.admit(event[1]) == "wait":
                waits += 1
        elif event[0] == "idle":
            board.idle()
        elif event[0] == "complete":
            board.complete(event[1])
        elif event[0] == "release":
            retires.extend(board.release_all())
    board.idle()
    retires.extend(board.release_all())
    return retires, waits
