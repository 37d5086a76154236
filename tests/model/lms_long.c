#include <math.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

/* SIZES */
#define CROSS_TAPS 2
#define TAPS (3 + 3 * CROSS_TAPS + 8)
#define LANES 4
#define LOOP_DELAY 9
#define RING 128
#define MAX_RESPONSE 64

static const int interpolator[16][4] = {
    {0, 64, 0, 0},   {-1, 62, 4, -1}, {-2, 59, 8, -1}, {-3, 56, 13, -2},
    {-4, 53, 18, -3}, {-4, 49, 22, -3}, {-4, 44, 27, -3}, {-4, 41, 31, -4},
    {-4, 36, 36, -4}, {-4, 31, 41, -4}, {-3, 27, 44, -4}, {-3, 22, 49, -4},
    {-3, 18, 53, -4}, {-2, 13, 56, -3}, {-1, 8, 59, -2},  {-1, 4, 62, -1},
};

static const int hadamard[4][4] = {
    {1, 1, 1, 1}, {1, -1, 1, -1}, {1, 1, -1, -1}, {1, -1, -1, 1},
};

/* ARITHMETIC */
static int64_t rnd(int64_t value, int shift)
{
    int64_t half = shift ? (int64_t)1 << (shift - 1) : 0;
    int64_t magnitude = ((value < 0 ? -value : value) + half) >> shift;
    return value < 0 ? -magnitude : magnitude;
}

static int64_t sat(int64_t value, int bits)
{
    int64_t high = ((int64_t)1 << (bits - 1)) - 1;
    int64_t low = -((int64_t)1 << (bits - 1));
    return value > high ? high : value < low ? low : value;
}

static int sign(int64_t value)
{
    return (value > 0) - (value < 0);
}

static int class_of(int q)
{
    return q < 3 ? 0 : q < 3 + 3 * CROSS_TAPS ? 1 : 2;
}

/* GROUP STATE */
struct tile {
    int skew, phase, mu, adapt;
    int integ[TAPS];
};

struct group {
    long words, first, last_update, leak_count;
    int target;
    struct tile tile[4];
    int x[4][RING];
    int u[4][RING];
    int y[4][RING];
    int coef[LOOP_DELAY][4][TAPS];
};

static int at(long n)
{
    return (int)(((n % RING) + RING) % RING);
}

static int raw(const struct group *g, int wire, long n)
{
    return n < 0 ? 0 : g->x[wire][at(n)];
}

static int level(const struct group *g, int wire, long n)
{
    return n < 0 ? 0 : g->u[wire][at(n)];
}

static int coefficient(int integ)
{
    return (int)sat(rnd(integ, 6), 8);
}

static void load_coefficients(struct group *g, int slot)
{
    for (int t = 0; t < 4; t++)
        for (int q = 0; q < TAPS; q++)
            g->coef[slot][t][q] = coefficient(g->tile[t].integ[q]);
}

/* Interpolate y for UI 4s-2 .. 4s+1 once stream word s is in. */
static void interpolate(struct group *g, long s)
{
    for (int t = 0; t < 4; t++) {
        const int *c = interpolator[g->tile[t].phase];
        int skew = g->tile[t].skew;
        for (long n = 4 * s - 2; n <= 4 * s + 1; n++) {
            int64_t total = 0;
            for (int k = 0; k < 4; k++)
                total += c[k] * raw(g, t, n - 1 + k - skew);
            g->y[t][at(n)] = (int)sat(rnd(total, 4), 8);
        }
    }
}

static void regressors(const struct group *g, int t, long word, int r[TAPS][LANES])
{
    int skew = g->tile[t].skew;
    for (int l = 0; l < LANES; l++) {
        long n = 4 * word + l;
        r[0][l] = g->y[t][at(n + 1)];
        r[1][l] = g->y[t][at(n)];
        r[2][l] = g->y[t][at(n - 1)];
        for (int k = 1; k < 4; k++)
            for (int d = 0; d < CROSS_TAPS; d++)
                r[3 + (k - 1) * CROSS_TAPS + d][l] = g->y[(t + k) % 4][at(n - d)];
        for (int m = 0; m < 4; m++)
            for (int e = 0; e < 2; e++)
                r[3 + 3 * CROSS_TAPS + 2 * m + e][l] = 16 * level(g, m, n + 1 - e - skew);
    }
}

/* One z word through FIR, group logic and LMS. Returns s_k in s[k-1][lane]. */
static void step(struct group *g, long word, int s[3][LANES], int decision[3][LANES])
{
    int slot = (int)((word - g->first) % LOOP_DELAY);
    int r[4][TAPS][LANES];
    int z[4][LANES];

    for (int t = 0; t < 4; t++) {
        regressors(g, t, word, r[t]);
        for (int l = 0; l < LANES; l++) {
            int64_t products = 0;
            for (int q = 0; q < TAPS; q++)
                products += (int64_t)g->coef[slot][t][q] * r[t][q][l];
            z[t][l] = (int)sat(rnd(products, 6), 10);
        }
    }

    int error_sign[4][LANES];
    for (int l = 0; l < LANES; l++) {
        int e[3];
        for (int k = 1; k < 4; k++) {
            int sum = 0;
            for (int j = 0; j < 4; j++)
                sum += hadamard[k][j] * z[j][l];
            s[k - 1][l] = sum;
            decision[k - 1][l] = sum >= 0;
            e[k - 1] = sum >= 0 ? sum - g->target : sum + g->target;
        }
        for (int j = 0; j < 4; j++) {
            int ew = 0;
            for (int k = 1; k < 4; k++)
                ew += hadamard[k][j] * e[k - 1];
            error_sign[j][l] = sign(ew);
        }
    }

    if (word <= g->last_update) {
        for (int t = 0; t < 4; t++) {
            struct tile *tile = &g->tile[t];
            int leak = (tile->adapt >> 3) & 15;
            long mask = (1L << (leak + 4)) - 1;
            int tick = leak && ((g->leak_count + word + 12) & mask) == mask;
            for (int q = 0; q < TAPS; q++) {
                if (!((tile->adapt >> class_of(q)) & 1))
                    continue;
                int64_t total = 0;
                for (int l = 0; l < LANES; l++)
                    total += error_sign[t][l] * r[t][q][l];
                int reset = q == 1 ? 4096 : 0;
                int drift = tick ? sign(reset - tile->integ[q]) : 0;
                tile->integ[q] = (int)sat(tile->integ[q] - rnd(total, tile->mu + 4) + drift, 14);
            }
        }
    }
    load_coefficients(g, slot);
}

/* INPUT */
static FILE *input;

static void expect(const char *name)
{
    char token[64];
    if (fscanf(input, "%63s", token) != 1 || strcmp(token, name) != 0) {
        fprintf(stderr, "lms_long: expected '%s'\n", name);
        exit(2);
    }
}

static long read_long(void)
{
    long value;
    if (fscanf(input, "%ld", &value) != 1) {
        fprintf(stderr, "lms_long: bad integer\n");
        exit(2);
    }
    return value;
}

static double read_double(void)
{
    double value;
    if (fscanf(input, "%lf", &value) != 1) {
        fprintf(stderr, "lms_long: bad number\n");
        exit(2);
    }
    return value;
}

static void read_setup(struct group *g)
{
    memset(g, 0, sizeof *g);
    expect("words");
    g->words = read_long();
    expect("first");
    g->first = read_long();
    expect("last_update");
    g->last_update = read_long();
    expect("leak_count");
    g->leak_count = read_long();
    expect("target");
    g->target = (int)read_long();
    for (int t = 0; t < 4; t++) {
        expect("tile");
        struct tile *tile = &g->tile[t];
        tile->skew = (int)read_long();
        tile->phase = (int)read_long();
        tile->mu = (int)read_long();
        tile->adapt = (int)read_long();
        for (int q = 0; q < TAPS; q++)
            tile->integ[q] = (int)read_long();
    }
    for (int slot = 0; slot < LOOP_DELAY; slot++)
        load_coefficients(g, slot);
}

static void put_word(struct group *g, long s, int adc[4][LANES], int tx[4][LANES])
{
    for (int i = 0; i < 4; i++)
        for (int l = 0; l < LANES; l++) {
            g->x[i][at(4 * s + l)] = adc[i][l];
            g->u[i][at(4 * s + l)] = tx[i][l];
        }
    interpolate(g, s);
}

static void print_integrators(const struct group *g)
{
    for (int t = 0; t < 4; t++)
        for (int q = 0; q < TAPS; q++)
            printf("%d%c", g->tile[t].integ[q], q == TAPS - 1 ? '\n' : ' ');
}

/* REPLAY: stream words from the input, decisions and integrators out */
static void replay(struct group *g)
{
    for (long s = 0; s < g->words; s++) {
        int adc[4][LANES], tx[4][LANES];
        expect("w");
        for (int i = 0; i < 4; i++)
            for (int l = 0; l < LANES; l++)
                adc[i][l] = (int)read_long();
        for (int i = 0; i < 4; i++)
            for (int l = 0; l < LANES; l++)
                tx[i][l] = (int)read_long();
        put_word(g, s, adc, tx);

        long word = s - 1;
        if (word >= g->first) {
            int sk[3][LANES], decision[3][LANES];
            step(g, word, sk, decision);
            printf("d %ld", word);
            for (int l = 0; l < LANES; l++)
                for (int k = 0; k < 3; k++)
                    printf(" %d", sk[k][l]);
            printf("\n");
        }
    }
    printf("integ\n");
    print_integrators(g);
}

/* CHANNEL: xoshiro256** with Box-Muller noise */
static uint64_t prng[4];

static uint64_t rotl(uint64_t v, int k)
{
    return (v << k) | (v >> (64 - k));
}

static uint64_t next_random(void)
{
    uint64_t result = rotl(prng[1] * 5, 7) * 9;
    uint64_t t = prng[1] << 17;
    prng[2] ^= prng[0];
    prng[3] ^= prng[1];
    prng[1] ^= prng[2];
    prng[0] ^= prng[3];
    prng[2] ^= t;
    prng[3] = rotl(prng[3], 45);
    return result;
}

static void seed_random(uint64_t seed)
{
    for (int i = 0; i < 4; i++) {
        seed += 0x9e3779b97f4a7c15ULL;
        uint64_t z = seed;
        z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
        z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
        prng[i] = z ^ (z >> 31);
    }
}

static double uniform(void)
{
    return ((next_random() >> 11) + 0.5) * (1.0 / 9007199254740992.0);
}

static double gaussian(void)
{
    static int spare_ready;
    static double spare;
    if (spare_ready) {
        spare_ready = 0;
        return spare;
    }
    double radius = sqrt(-2.0 * log(uniform()));
    double angle = 2.0 * M_PI * uniform();
    spare = radius * sin(angle);
    spare_ready = 1;
    return radius * cos(angle);
}

static void random_levels(int levels[4], int bits[3])
{
    uint64_t draw = next_random();
    for (int k = 0; k < 3; k++)
        bits[k] = (draw >> k) & 1 ? 1 : -1;
    for (int j = 0; j < 4; j++) {
        levels[j] = 0;
        for (int k = 1; k < 4; k++)
            levels[j] += hadamard[k][j] * bits[k - 1];
    }
}

static void channel_run(struct group *g)
{
    expect("seed");
    seed_random((uint64_t)read_long());
    expect("noise");
    double noise = read_double();
    expect("base");
    long base = read_long();
    expect("trace");
    long trace_every = read_long();
    expect("response");
    int length = (int)read_long();
    if (length > MAX_RESPONSE) {
        fprintf(stderr, "lms_long: response longer than %d\n", MAX_RESPONSE);
        exit(2);
    }
    static double h[4][4][MAX_RESPONSE];
    double gn[4][4][2];
    for (int i = 0; i < 4; i++)
        for (int m = 0; m < 4; m++)
            for (int k = 0; k < length; k++)
                h[i][m][k] = read_double();
    expect("near_end");
    for (int i = 0; i < 4; i++)
        for (int m = 0; m < 4; m++)
            for (int e = 0; e < 2; e++)
                gn[i][m][e] = read_double();

    int first_tap[4][4], last_tap[4][4];
    for (int i = 0; i < 4; i++)
        for (int m = 0; m < 4; m++) {
            first_tap[i][m] = length;
            last_tap[i][m] = -1;
            for (int k = 0; k < length; k++)
                if (h[i][m][k] != 0.0) {
                    if (first_tap[i][m] == length)
                        first_tap[i][m] = k;
                    last_tap[i][m] = k;
                }
        }

    static int sent[3][RING];
    static int levels[4][RING];
    double error_sum = 0;
    long error_count = 0, bit_errors = 0;

    for (long s = 0; s < g->words; s++) {
        int adc[4][LANES], tx[4][LANES];
        for (int l = 0; l < LANES; l++) {
            long n = 4 * s + l;
            int v[4], b[3], tb[3], tv[4];
            random_levels(v, b);
            random_levels(tv, tb);
            for (int j = 0; j < 4; j++) {
                levels[j][at(n)] = v[j];
                g->u[j][at(n)] = tv[j];
                tx[j][l] = tv[j];
            }
            for (int k = 0; k < 3; k++)
                sent[k][at(n)] = b[k];
            for (int i = 0; i < 4; i++) {
                double wave = noise * gaussian();
                for (int m = 0; m < 4; m++) {
                    for (int k = first_tap[i][m]; k <= last_tap[i][m]; k++)
                        if (n - k >= 0)
                            wave += h[i][m][k] * levels[m][at(n - k)];
                    for (int e = 0; e < 2; e++)
                        if (n - e >= 0)
                            wave += gn[i][m][e] * g->u[m][at(n - e)];
                }
                double sample = floor(wave + 0.5);
                adc[i][l] = sample > 31 ? 31 : sample < -32 ? -32 : (int)sample;
            }
        }
        put_word(g, s, adc, tx);

        long word = s - 1;
        if (word < g->first)
            continue;
        int sk[3][LANES], decision[3][LANES];
        step(g, word, sk, decision);
        for (int l = 0; l < LANES; l++)
            for (int k = 0; k < 3; k++) {
                long n = 4 * word + l - base;
                error_sum += abs(abs(sk[k][l]) - g->target);
                error_count++;
                if (n >= 0 && decision[k][l] != (sent[k][at(n)] > 0))
                    bit_errors++;
            }
        if ((word - g->first + 1) % trace_every == 0) {
            printf("t %ld %.4f %ld ", word, error_sum / error_count, bit_errors);
            for (int t = 0; t < 4; t++)
                for (int q = 0; q < TAPS; q++)
                    printf("%d ", g->tile[t].integ[q]);
            printf("\n");
            fflush(stdout);
            error_sum = 0;
            error_count = 0;
            bit_errors = 0;
        }
    }
}

int main(int argc, char **argv)
{
    if (argc != 3 || (strcmp(argv[1], "replay") && strcmp(argv[1], "channel"))) {
        fprintf(stderr, "usage: lms_long replay|channel FILE\n");
        return 2;
    }
    input = strcmp(argv[2], "-") ? fopen(argv[2], "r") : stdin;
    if (!input) {
        perror(argv[2]);
        return 2;
    }
    static struct group g;
    read_setup(&g);
    if (!strcmp(argv[1], "replay"))
        replay(&g);
    else
        channel_run(&g);
    return 0;
}
