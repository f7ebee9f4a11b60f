/* ============================================================================
 * exchange.c    exhaustive path exchange search of metric spreads
 * ============================================================================ */

#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

/* A search state is a path P through the trellis and, for every state s,
 * the least number of bits in which a path to s (forward) or from s
 * (backward) differs from P. Nibble 15 marks a state with no path. */

#define STATES   32
#define NONE     15
#define CAP      14
#define FORWARD  0
#define BACKWARD 1

typedef struct {
    uint64_t low;
    uint64_t high;
    uint32_t parent;
    uint8_t  path;
    uint8_t  counter;
    uint8_t  move;
    uint8_t  depth;
} Node;

/* ----------------------------------------------------------------------------
 * Settings
 * ---------------------------------------------------------------------------- */

static int      direction;
static int      end_gap;
static int      legal;
static int      length;
static int      pattern;
static uint64_t node_limit;

static Node     *nodes;
static uint64_t  node_count;
static uint32_t *table;
static uint64_t  table_mask;

/* ----------------------------------------------------------------------------
 * Vectors
 * ---------------------------------------------------------------------------- */

typedef struct {
    uint8_t d[STATES];
} Vector;

static void unpack(const Node *node, Vector *vector)
{
    for (int s = 0; s < 16; s++) {
        vector->d[s] = (node->low >> (4 * s)) & 15;
        vector->d[s + 16] = (node->high >> (4 * s)) & 15;
    }
}

static void pack(const Vector *vector, uint64_t *low, uint64_t *high)
{
    *low = 0;
    *high = 0;
    for (int s = 0; s < 16; s++) {
        *low |= (uint64_t)vector->d[s] << (4 * s);
        *high |= (uint64_t)vector->d[s + 16] << (4 * s);
    }
}

static int swap_column(int s)
{
    int p = s & 3;
    if (p == 1 || p == 2)
        p ^= 3;
    return (s & ~3) | p;
}

static uint64_t hash(uint64_t low, uint64_t high, int path, int counter)
{
    uint64_t h = low * 0x9E3779B97F4A7C15ull;
    h ^= (high + 0x632BE59BD9B4E019ull) * 0xC2B2AE3D27D4EB4Full;
    h ^= (uint64_t)(path | counter << 5) * 0x165667B19E3779F9ull;
    h ^= h >> 29;
    h *= 0xBF58476D1CE4E5B9ull;
    h ^= h >> 32;
    return h;
}

/* Insert the canonical form of one state, the smaller of it and its image
 * under the swap of groups 01 and 10. Returns 1 when the state is new. */
static int insert(const Vector *vector, int path, int counter, uint32_t parent, int move, int depth)
{
    Vector swapped;
    for (int s = 0; s < STATES; s++)
        swapped.d[swap_column(s)] = vector->d[s];
    uint64_t low, high, swapped_low, swapped_high;
    pack(vector, &low, &high);
    pack(&swapped, &swapped_low, &swapped_high);
    int swapped_path = swap_column(path);
    int flip = 0;
    if (!legal && (swapped_high < high || (swapped_high == high && swapped_low < low) ||
        (swapped_high == high && swapped_low == low && swapped_path < path))) {
        low = swapped_low;
        high = swapped_high;
        path = swapped_path;
        flip = 1;
    }

    uint64_t slot = hash(low, high, path, counter) & table_mask;
    for (;;) {
        uint32_t index = table[slot];
        if (index == 0)
            break;
        Node *node = &nodes[index - 1];
        if (node->low == low && node->high == high && node->path == path && node->counter == counter)
            return 0;
        slot = (slot + 1) & table_mask;
    }
    if (node_count >= node_limit) {
        fprintf(stderr, "exchange: node limit %llu reached\n", (unsigned long long)node_limit);
        exit(2);
    }
    Node *node = &nodes[node_count];
    node->low = low;
    node->high = high;
    node->parent = parent;
    node->path = path;
    node->counter = counter;
    node->move = move | flip << 7;
    node->depth = depth > 255 ? 255 : depth;
    node_count++;
    table[slot] = (uint32_t)node_count;
    return 1;
}

/* ----------------------------------------------------------------------------
 * Probes
 * ---------------------------------------------------------------------------- */

enum { SPREAD, COLUMNS, TREE, PAIR, QUANTITY_COUNT };
static const char *quantity_name[QUANTITY_COUNT] = {"spread", "columns", "tree", "pair"};
static int      found[QUANTITY_COUNT];
static uint32_t witness[QUANTITY_COUNT];
static int      witness_detail[QUANTITY_COUNT];

static int least(const Vector *vector, int column, int first, int last)
{
    int best = NONE;
    for (int r = first; r <= last; r++) {
        int value = vector->d[4 * r + column];
        if (value < best)
            best = value;
    }
    return best;
}

static void note(int quantity, int value, uint32_t index, int detail)
{
    if (value == NONE)
        return;
    if (value > found[quantity]) {
        found[quantity] = value;
        witness[quantity] = index;
        witness_detail[quantity] = detail;
    }
}

/* Largest least distance from a path at run length r to any state of a
 * subset of its own column, for comparing other column tree shapes. */
static uint8_t subset_worst[8][256];

static void probe_subsets(const Vector *vector, int r1, int q1)
{
    uint8_t least_of[256];
    least_of[0] = NONE;
    for (int subset = 1; subset < 256; subset++) {
        int low = __builtin_ctz(subset);
        int rest = least_of[subset & (subset - 1)];
        int value = vector->d[4 * low + q1];
        least_of[subset] = value < rest ? value : rest;
        if (!(subset >> r1 & 1) && least_of[subset] != NONE && least_of[subset] > subset_worst[r1][subset])
            subset_worst[r1][subset] = least_of[subset];
    }
}

static void probe(const Vector *vector, int path, uint32_t index)
{
    int r1 = path >> 2;
    int q1 = path & 3;

    probe_subsets(vector, r1, q1);

    for (int s = 0; s < STATES; s++)
        if (vector->d[s] != NONE)
            note(SPREAD, vector->d[s], index, s);

    for (int q = 0; q < 4; q++)
        if (q != q1)
            note(COLUMNS, least(vector, q, 0, 7), index, q);

    for (int span = 1; span <= 4; span *= 2) {
        int base = r1 / (2 * span) * (2 * span);
        int other = r1 < base + span ? base + span : base;
        note(TREE, least(vector, q1, other, other + span - 1), index, 4 * other + q1);
    }

    /* backward update: P leaves its source state with one bit and the
     * other bit of the same source must be reached */
    if (direction == BACKWARD) {
        for (int group = 1; group <= 2; group++) {
            if (r1 >= 1) {
                int value = vector->d[q1 ^ group];
                if (value != NONE)
                    note(PAIR, value + 1, index, group << 5 | (q1 ^ group));
            } else {
                for (int r = 1; r <= 7; r++) {
                    int value = vector->d[4 * r + (q1 ^ group)];
                    if (value != NONE)
                        note(PAIR, value + 1, index, group << 5 | (4 * r + (q1 ^ group)));
                }
            }
        }
    }
}

/* ----------------------------------------------------------------------------
 * Steps
 * ---------------------------------------------------------------------------- */

static int saturate(int value)
{
    return value > CAP ? CAP : value;
}

static int capped;

static void forward_step(const Vector *from, int bit, int group, int end, Vector *to)
{
    for (int s = 0; s < 4; s++)
        to->d[s] = NONE;
    for (int s = 0; s < STATES - 4; s++)
        to->d[s + 4] = from->d[s] == NONE ? NONE : saturate(from->d[s] + bit);
    for (int q = 0; q < 4; q++) {
        int best = least(from, q ^ group, 0, 7);
        if (best != NONE)
            to->d[q] = saturate(best + 1 - bit);
    }
    if (end)
        for (int s = 0; s < STATES; s++)
            if (s & 3)
                to->d[s] = NONE;
}

static void backward_step(const Vector *from, int bit, int group, int end, Vector *to)
{
    Vector source = *from;
    if (end)
        for (int s = 0; s < STATES; s++)
            if (s & 3)
                source.d[s] = NONE;
    for (int p = 0; p < 4; p++) {
        int reset = source.d[p ^ group];
        reset = reset == NONE ? NONE : saturate(reset + 1 - bit);
        for (int r = 0; r < 7; r++) {
            int stay = source.d[4 * (r + 1) + p];
            stay = stay == NONE ? NONE : saturate(stay + bit);
            to->d[4 * r + p] = stay < reset ? stay : reset;
        }
        to->d[28 + p] = reset;
    }
}

static int next_counter(int counter, int end)
{
    if (end)
        return 0;
    return counter < end_gap ? counter + 1 : end_gap;
}

static void expand(uint32_t index)
{
    Node node = nodes[index];
    Vector vector;
    unpack(&node, &vector);
    for (int s = 0; s < STATES; s++)
        if (vector.d[s] == CAP)
            capped = 1;
    probe(&vector, node.path, index);

    int r1 = node.path >> 2;
    int q1 = node.path & 3;
    int depth = node.depth + 1;

    /* a legal run has its group and end flag set by the codeword position */
    for (int end = 0; legal && end <= 1; end++) {
        int position = node.counter;
        int group = (pattern >> (position % 16)) & 1 ? 2 : 1;
        int counter;
        if (length) {
            if (end != (position == length - 1))
                continue;
            counter = end ? 0 : position + 1;
        } else {
            if (end && position < 15)
                continue;
            counter = end ? 0 : position < 31 ? position + 1 : 16;
        }
        for (int bit = 0; bit <= 1; bit++) {
            Vector next;
            int path;
            if (bit == 0) {
                if (r1 == 7)
                    continue;
                path = node.path + 4;
            } else {
                path = q1 ^ group;
            }
            if (end && (path & 3))
                continue;
            forward_step(&vector, bit, group, end, &next);
            insert(&next, path, counter, index, group | end << 2 | bit << 3, depth);
        }
    }
    if (legal)
        return;

    for (int group = 1; group <= 2; group++) {
        for (int end = 0; end <= 1; end++) {
            if (end && node.counter < end_gap)
                continue;
            int counter = next_counter(node.counter, end);
            for (int bit = 0; bit <= 1; bit++) {
                Vector next;
                if (direction == FORWARD) {
                    int path;
                    if (bit == 0) {
                        if (r1 == 7)
                            continue;
                        path = node.path + 4;
                    } else {
                        path = q1 ^ group;
                    }
                    if (end && (path & 3))
                        continue;
                    forward_step(&vector, bit, group, end, &next);
                    insert(&next, path, counter, index, group | end << 2 | bit << 3, depth);
                } else {
                    if (end && q1)
                        continue;
                    if (bit == 0 && r1 == 0)
                        continue;
                    if (bit == 1 && r1 != 0)
                        continue;
                    backward_step(&vector, bit, group, end, &next);
                    if (bit == 0) {
                        insert(&next, node.path - 4, counter, index, group | end << 2, depth);
                    } else {
                        for (int r = 0; r <= 7; r++)
                            insert(&next, 4 * r + (q1 ^ group), counter, index,
                                   group | end << 2 | 1 << 3 | r << 4, depth);
                    }
                }
            }
        }
    }
}

/* ----------------------------------------------------------------------------
 * Witness
 * ---------------------------------------------------------------------------- */

/* Print the moves from a start state to the witness state, with the group
 * swap of each canonical form undone, and the start path state. */
static void print_witness(int quantity)
{
    uint32_t chain[4096];
    int length = 0;
    uint32_t index = witness[quantity];
    while (nodes[index].parent != UINT32_MAX && length < 4096) {
        chain[length++] = index;
        index = nodes[index].parent;
    }
    int flip = nodes[index].move >> 7;
    int path = nodes[index].path;
    if (flip)
        path = swap_column(path);
    int boundary = 0;
    for (int s = 0; s < 16; s++)
        if ((nodes[index].low >> (4 * s) & 15) == NONE)
            boundary = 1;
    printf("witness %s %d origin %s start %d moves", quantity_name[quantity], found[quantity],
           boundary ? "boundary" : "full", path);
    for (int i = length - 1; i >= 0; i--) {
        int move = nodes[chain[i]].move;
        int group = move & 3;
        if (flip)
            group ^= 3;
        printf(" %d%d%d%d", move >> 3 & 1, group, move >> 2 & 1, move >> 4 & 7);
        flip ^= move >> 7;
    }
    int detail = witness_detail[quantity];
    int target = detail & 31;
    int target_group = detail >> 5;
    if (flip) {
        target = swap_column(target);
        if (target_group)
            target_group ^= 3;
    }
    printf(" target %d group %d\n", target, target_group);
}

/* ----------------------------------------------------------------------------
 * Search
 * ---------------------------------------------------------------------------- */

static int node_worst(int first, int second)
{
    int worst = 0;
    for (int r = 0; r < 8; r++) {
        if (first >> r & 1 && subset_worst[r][second] > worst)
            worst = subset_worst[r][second];
        if (second >> r & 1 && subset_worst[r][first] > worst)
            worst = subset_worst[r][first];
    }
    return worst;
}

/* Every balanced column tree: two halves of four leaves, each of two pairs. */
static void print_trees(void)
{
    int best = 99, count = 0;
    int specified = 0;
    for (int half = 0; half < 256; half++) {
        if (__builtin_popcount(half) != 4 || !(half & 1))
            continue;
        int halves[2] = {half, 255 & ~half};
        int best_split[2] = {99, 99};
        int split_choice[2] = {0, 0};
        for (int h = 0; h < 2; h++) {
            int leaves[4], n = 0;
            for (int r = 0; r < 8; r++)
                if (halves[h] >> r & 1)
                    leaves[n++] = r;
            for (int partner = 1; partner < 4; partner++) {
                int pair = 1 << leaves[0] | 1 << leaves[partner];
                int rest = halves[h] & ~pair;
                int low = 0, high = 0;
                for (int r = 0; r < 8; r++)
                    if (rest >> r & 1) {
                        if (!low)
                            low = 1 << r;
                        else
                            high = 1 << r;
                    }
                int worst = node_worst(1 << leaves[0], 1 << leaves[partner]);
                int other = node_worst(low, high);
                int top = node_worst(pair, rest);
                if (other > worst)
                    worst = other;
                if (top > worst)
                    worst = top;
                if (worst < best_split[h]) {
                    best_split[h] = worst;
                    split_choice[h] = pair;
                }
                if (half == 0x0F && pair == (h ? 0x30 : 0x03))
                    specified = specified > worst ? specified : worst;
            }
        }
        int worst = node_worst(halves[0], halves[1]);
        if (half == 0x0F)
            specified = specified > worst ? specified : worst;
        for (int h = 0; h < 2; h++)
            if (best_split[h] > worst)
                worst = best_split[h];
        if (worst < best) {
            best = worst;
            count = 0;
        }
        if (worst == best && count++ < 8)
            printf("tree_shape %d halves 0x%02x 0x%02x pairs 0x%02x 0x%02x\n", worst, halves[0],
                   halves[1], split_choice[0], split_choice[1]);
    }
    printf("tree_specified %d tree_best %d\n", specified, best);
}

static void clear_search(void)
{
    for (uint64_t i = 0; i < node_count; i++) {
        Node *node = &nodes[i];
        uint64_t slot = hash(node->low, node->high, node->path, node->counter) & table_mask;
        while (table[slot] != i + 1)
            slot = (slot + 1) & table_mask;
        table[slot] = 0;
    }
    node_count = 0;
    memset(found, 0, sizeof found);
}

static void run_search(void)
{
    uint64_t done = 0;
    while (done < node_count)
        expand((uint32_t)done++);
}

static void allocate(void)
{
    uint64_t table_size = 1;
    while (table_size < node_limit + node_limit / 2)
        table_size <<= 1;
    table_mask = table_size - 1;
    nodes = malloc(node_limit * sizeof(Node));
    table = calloc(table_size, sizeof(uint32_t));
    if (!nodes || !table) {
        fprintf(stderr, "exchange: out of memory\n");
        exit(2);
    }
}

static void forward_starts(int counter)
{
    Vector start;
    for (int s = 0; s < STATES; s++)
        start.d[s] = (s & 3) ? NONE : 0;
    for (int r = 0; r <= 7; r++)
        insert(&start, 4 * r, counter, UINT32_MAX, 0, 0);
}

/* Every pattern of one codeword length, with groups and end flags exactly
 * as a configuration packet sets them. Length 0 lets every codeword have
 * its own length of 16 or more. */
static int legal_main(int argc, char **argv)
{
    if (argc != 6) {
        fprintf(stderr, "usage: exchange legal LENGTH FIRST_PATTERN LAST_PATTERN MILLION_NODES\n");
        return 1;
    }
    legal = 1;
    direction = FORWARD;
    length = atoi(argv[2]);
    int first = (int)strtol(argv[3], NULL, 0);
    int last = (int)strtol(argv[4], NULL, 0);
    node_limit = (uint64_t)atoll(argv[5]) * 1000000ull;
    allocate();

    int best[QUANTITY_COUNT] = {0};
    int best_pattern[QUANTITY_COUNT] = {0};
    uint64_t largest = 0;
    for (pattern = first; pattern <= last; pattern++) {
        clear_search();
        forward_starts(0);
        run_search();
        if (node_count > largest)
            largest = node_count;
        printf("each 0x%04x spread %d columns %d tree %d nodes %llu\n", pattern, found[SPREAD],
               found[COLUMNS], found[TREE], (unsigned long long)node_count);
        for (int quantity = 0; quantity < PAIR; quantity++) {
            if (found[quantity] > best[quantity]) {
                best[quantity] = found[quantity];
                best_pattern[quantity] = pattern;
            }
        }
    }
    printf("legal length %d patterns 0x%04x to 0x%04x largest %llu capped %d\n", length, first, last,
           (unsigned long long)largest, capped);
    for (int quantity = 0; quantity < PAIR; quantity++)
        printf("%s %d pattern 0x%04x\n", quantity_name[quantity], best[quantity],
               best_pattern[quantity]);
    for (int quantity = 0; quantity < PAIR; quantity++) {
        pattern = best_pattern[quantity];
        clear_search();
        forward_starts(0);
        run_search();
        printf("pattern 0x%04x ", pattern);
        print_witness(quantity);
    }
    print_trees();
    for (int r = 0; r < 8; r++)
        for (int subset = 1; subset < 256; subset++)
            if (subset_worst[r][subset])
                printf("subset %d 0x%02x %d\n", r, subset, subset_worst[r][subset]);
    return capped ? 3 : 0;
}

int main(int argc, char **argv)
{
    if (argc > 1 && strcmp(argv[1], "legal") == 0)
        return legal_main(argc, argv);
    if (argc != 4) {
        fprintf(stderr, "usage: exchange forward|backward END_GAP MILLION_NODES\n");
        return 1;
    }
    direction = strcmp(argv[1], "backward") == 0 ? BACKWARD : FORWARD;
    end_gap = atoi(argv[2]);
    node_limit = (uint64_t)atoll(argv[3]) * 1000000ull;

    uint64_t table_size = 1;
    while (table_size < node_limit + node_limit / 2)
        table_size <<= 1;
    table_mask = table_size - 1;
    nodes = malloc(node_limit * sizeof(Node));
    table = calloc(table_size, sizeof(uint32_t));
    if (!nodes || !table) {
        fprintf(stderr, "exchange: out of memory\n");
        return 2;
    }

    /* start states */
    Vector start;
    if (direction == FORWARD) {
        for (int s = 0; s < STATES; s++)
            start.d[s] = (s & 3) ? NONE : 0;
        for (int r = 0; r <= 7; r++)
            insert(&start, 4 * r, 0, UINT32_MAX, 0, 0);
    } else {
        for (int s = 0; s < STATES; s++)
            start.d[s] = 0;
        for (int s = 0; s < STATES; s++)
            insert(&start, s, end_gap, UINT32_MAX, 0, 0);
        for (int s = 0; s < STATES; s++)
            start.d[s] = (s & 3) ? NONE : 0;
        for (int r = 0; r <= 7; r++)
            insert(&start, 4 * r, end_gap, UINT32_MAX, 0, 0);
    }

    uint64_t done = 0;
    int depth = 0;
    while (done < node_count) {
        uint64_t layer_end = node_count;
        for (; done < layer_end; done++)
            expand((uint32_t)done);
        depth++;
        fprintf(stderr, "depth %d nodes %llu spread %d columns %d tree %d pair %d\n", depth,
                (unsigned long long)node_count, found[SPREAD], found[COLUMNS], found[TREE],
                found[PAIR]);
    }

    printf("direction %s end_gap %d nodes %llu depth %d capped %d\n", argv[1], end_gap,
           (unsigned long long)node_count, depth, capped);
    for (int quantity = 0; quantity < QUANTITY_COUNT; quantity++) {
        if (direction == FORWARD && quantity == PAIR)
            continue;
        printf("%s %d depth %d\n", quantity_name[quantity], found[quantity],
               nodes[witness[quantity]].depth);
    }
    for (int quantity = 0; quantity < QUANTITY_COUNT; quantity++) {
        if (direction == FORWARD && quantity == PAIR)
            continue;
        print_witness(quantity);
    }
    if (direction == FORWARD)
        print_trees();
    return capped ? 3 : 0;
}
