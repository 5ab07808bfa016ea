#include "Vlmf.h"
#include "verilated.h"
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <vector>
#include <random>
#include <string>

static const int L_OF[3] = {64, 256, 1024};
static const int K_OF[3] = {8, 10, 12};
static const uint64_t M61 = (1ULL << 61) - 1;
static const uint64_t BASE[3] = {0x1000000000ULL, 0x2000000000ULL, 0x3000000000ULL};
static const uint64_t MASK = 0xFFFFFF;

static uint64_t rot61(uint64_t v, int n) {
  n %= 61;
  if (n == 0) return v;
  return ((v << n) | (v >> (61 - n))) & M61;
}

struct Anchor {
  uint64_t position;
  int scale;
  uint64_t line;
  long beat;
  long accept_edge = -1;
  long handshake_edge = -1;
  bool isolated = false;
};

struct Burst {
  uint32_t id;
  int beats;
  long ready_edge;
};

static Vlmf* top;
static long edge_count = 0;

// Drive, settle, then clock one rising edge.
static void tick() {
  top->clk = 1;
  top->eval();
  edge_count++;
}
static void low() {
  top->clk = 0;
  top->eval();
}

// CSR access over AXI4-Lite; clk_csr edges are the clk edges after csr_phase.
static void csr_write(uint32_t address, uint32_t data) {
  low();
  top->s_axil_awvalid = 1; top->s_axil_wvalid = 1;
  top->s_axil_awaddr = address; top->s_axil_wdata = data; top->s_axil_wstrb = 0xF;
  top->s_axil_bready = 1;
  bool taken = false;
  for (int i = 0; i < 200; i++) {
    top->eval();
    bool phase = top->csr_phase;
    bool hand = phase && top->s_axil_awready && top->s_axil_awvalid;
    bool resp = phase && top->s_axil_bvalid && top->s_axil_bready;
    tick();
    low();
    if (hand) { taken = true; top->s_axil_awvalid = 0; top->s_axil_wvalid = 0; }
    if (resp && taken) return;
  }
  fprintf(stderr, "CSR write %03x timed out\n", address);
  exit(2);
}

static uint32_t csr_read(uint32_t address) {
  low();
  top->s_axil_arvalid = 1; top->s_axil_araddr = address; top->s_axil_rready = 1;
  bool taken = false;
  for (int i = 0; i < 200; i++) {
    top->eval();
    bool phase = top->csr_phase;
    bool hand = phase && top->s_axil_arready && top->s_axil_arvalid;
    bool resp = phase && top->s_axil_rvalid && top->s_axil_rready;
    uint32_t data = top->s_axil_rdata;
    tick();
    low();
    if (hand) { taken = true; top->s_axil_arvalid = 0; }
    if (resp && taken) return data;
  }
  fprintf(stderr, "CSR read %03x timed out\n", address);
  exit(2);
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  unsigned seed = argc > 1 ? strtoul(argv[1], nullptr, 0) : 1;
  int jobs = argc > 2 ? atoi(argv[2]) : 4;
  int job_beats = argc > 3 ? atoi(argv[3]) : 8192;
  int read_latency = argc > 4 ? atoi(argv[4]) : 40;
  int lanes = argc > 5 ? atoi(argv[5]) : 4;

  // STREAM AND MODEL ANCHORS
  std::mt19937_64 random(seed);
  long total_beats = (long)jobs * job_beats;
  std::vector<uint8_t> data(total_beats * 8);
  for (auto& b : data) b = (uint8_t)random();
  uint64_t table[256];
  for (int b = 0; b < 256; b++) {
    uint64_t x = (uint64_t)(b + 1) * 0x9E3779B97F4A7C15ULL;
    x ^= x >> 29;
    x *= 0xBF58476D1CE4E5B9ULL;
    x ^= x >> 32;
    table[b] = x & M61;
  }
  std::vector<Anchor> anchors;
  for (int j = 0; j < jobs; j++) {
    uint64_t first = (uint64_t)j * job_beats * 8;
    uint64_t end = first + (uint64_t)job_beats * 8;
    uint64_t hash[3] = {0, 0, 0};
    for (uint64_t p = first; p < end; p++) {
      for (int s = 0; s < 3; s++) {
        int L = L_OF[s];
        uint64_t h = rot61(hash[s], 1) ^ table[data[p]];
        if (p >= first + L) h ^= rot61(table[data[p - L]], L % 61);
        hash[s] = h;
        if (p + 1 >= first + L && (h & ((1ULL << K_OF[s]) - 1)) == 0) {
          Anchor a;
          a.position = p;
          a.scale = s;
          uint64_t index = (h >> 12) & 0xFFFFFF;
          a.line = (BASE[s] + 64 * (index & MASK)) & ((1ULL << 40) - 1);
          a.beat = (long)(p / 8);
          anchors.push_back(a);
        }
      }
    }
  }
  for (size_t i = 0; i < anchors.size(); i++)
    anchors[i].isolated = (i == 0) || (anchors[i].beat - anchors[i - 1].beat >= 24);

  top = new Vlmf;
  top->scan_en = 0; top->scan_in = 0;
  top->s_axis_tvalid = 0; top->match_ready = 1;
  top->m_axi_arready = 0; top->m_axi_rvalid = 0; top->m_axi_awready = 0; top->m_axi_wready = 0; top->m_axi_bvalid = 0;
  top->s_axil_awvalid = 0; top->s_axil_wvalid = 0; top->s_axil_arvalid = 0; top->s_axil_bready = 1; top->s_axil_rready = 1;

  // RESET
  top->rst_n = 0;
  for (int i = 0; i < 4; i++) { low(); tick(); }
  low();
  top->rst_n = 1;
  top->eval();
  for (int i = 0; i < 3; i++) { tick(); low(); }

  // CONFIGURATION
  for (int s = 0; s < 3; s++) {
    csr_write(0x020 + 8 * s, (uint32_t)BASE[s]);
    csr_write(0x024 + 8 * s, (uint32_t)(BASE[s] >> 32));
    csr_write(0x040 + 4 * s, (uint32_t)MASK);
  }
  csr_write(0x010, 0x00000000);
  csr_write(0x014, 0x40);
  csr_write(0x004, 1);

  // RUN
  std::vector<long> beat_edge(total_beats, -1);
  long next_beat = 0;
  std::deque<Burst> bursts;
  std::map<uint64_t, std::deque<size_t>> by_line;
  for (size_t i = 0; i < anchors.size(); i++) by_line[anchors[i].line].push_back(i);
  int active_beat = 0;
  long b_pending = 0, unmatched = 0, fetch_reads = 0, bucket_reads = 0, write_bursts = 0;
  long idle = 0;
  top->m_axi_arready = 1; top->m_axi_awready = 1; top->m_axi_wready = 1;
  while (idle < 2000) {
    // drive
    top->s_axis_tvalid = next_beat < total_beats;
    if (next_beat < total_beats) {
      uint64_t word = 0;
      for (int k = 0; k < 8; k++) word |= (uint64_t)data[next_beat * 8 + k] << (8 * k);
      top->s_axis_tdata = word;
      top->s_axis_tlast = ((next_beat + 1) % job_beats) == 0;
    }
    bool r_on = !bursts.empty() && bursts.front().ready_edge <= edge_count + 1;
    top->m_axi_rvalid = r_on;
    if (r_on) {
      for (int w = 0; w < 8; w++) top->m_axi_rdata[w] = 0;
      top->m_axi_rid = bursts.front().id;
      top->m_axi_rresp = 0;
      top->m_axi_rlast = active_beat == bursts.front().beats - 1;
    }
    top->m_axi_bvalid = b_pending > 0;
    top->m_axi_bid = 0; top->m_axi_bresp = 0;
    top->eval();

    // sample the handshakes of the coming edge
    bool s_hand = top->s_axis_tvalid && top->s_axis_tready;
    bool ar_hand = top->m_axi_arvalid && top->m_axi_arready;
    uint64_t ar_addr = top->m_axi_araddr;
    uint32_t ar_id = top->m_axi_arid;
    int ar_len = top->m_axi_arlen;
    bool r_hand = top->m_axi_rvalid && top->m_axi_rready;
    bool w_last = top->m_axi_wvalid && top->m_axi_wready && top->m_axi_wlast;
    bool aw_hand = top->m_axi_awvalid && top->m_axi_awready;
    bool b_hand = top->m_axi_bvalid && top->m_axi_bready;

    tick();
    long e = edge_count;

    if (s_hand) beat_edge[next_beat++] = e;
    if (ar_hand) {
      if ((ar_id >> 8) == 0) {
        bucket_reads++;
        auto it = by_line.find(ar_addr);
        if (it == by_line.end() || it->second.empty()) unmatched++;
        else { anchors[it->second.front()].handshake_edge = e; it->second.pop_front(); }
      } else fetch_reads++;
      bursts.push_back({ar_id, ar_len + 1, e + read_latency});
    }
    if (r_hand) {
      active_beat++;
      if (active_beat == bursts.front().beats) { bursts.pop_front(); active_beat = 0; }
    }
    if (aw_hand) write_bursts++;
    if (w_last) b_pending++;
    if (b_hand) b_pending--;
    if (next_beat >= total_beats && bursts.empty() && !ar_hand) idle++; else idle = 0;
    low();
  }

  // RESULTS
  long hist[64] = {0};
  long iso_hist[64] = {0};
  long iso_half[2][64] = {{0}};
  long iso_scale[3][64] = {{0}};
  long missing = 0, counted = 0, iso_counted = 0;
  int worst = -1, iso_worst = -1;
  for (auto& a : anchors) {
    a.accept_edge = beat_edge[a.beat];
    if (a.handshake_edge < 0) { missing++; continue; }
    int latency = (int)(a.handshake_edge - a.accept_edge);
    if (latency < 0 || latency > 63) latency = 63;
    hist[latency]++; counted++;
    if (latency > worst) worst = latency;
    if (a.isolated) {
      iso_hist[latency]++; iso_counted++;
      int half = (lanes == 4) ? (int)((a.position % 8) / 4) : 0;
      iso_half[half][latency]++;
      iso_scale[a.scale][latency]++;
      if (latency > iso_worst) iso_worst = latency;
    }
  }
  printf("seed %u lanes %d jobs %d beats/job %d read latency %d\n", seed, lanes, jobs, job_beats, read_latency);
  printf("beats accepted %ld, first at edge %ld, last at edge %ld\n", next_beat, beat_edge[0], beat_edge[total_beats - 1]);
  printf("model anchors %zu; bucket reads %ld (unmatched %ld); anchors without a read %ld; fetch reads %ld; write bursts %ld\n",
         anchors.size(), bucket_reads, unmatched, missing, fetch_reads, write_bursts);
  printf("counters: BEATS %u ANCHORS %u/%u/%u OVERFLOW %u REPEAT %u CTX_FULL %u BANKQ_FULL %u BUCKET_READS %u SLOT_FULL %u CANDIDATES %u WRITE_BACKS %u\n",
         csr_read(0x100), csr_read(0x108), csr_read(0x10C), csr_read(0x110), csr_read(0x114), csr_read(0x118),
         csr_read(0x11C), csr_read(0x120), csr_read(0x124), csr_read(0x128), csr_read(0x12C), csr_read(0x148));
  printf("latency, accept edge to AR handshake edge (cycles: anchors)\n");
  printf("  all anchors (%ld):", counted);
  for (int l = 0; l < 64; l++) if (hist[l]) printf(" %d:%ld", l, hist[l]);
  printf("\n  isolated, 24 beats after the previous anchor (%ld):", iso_counted);
  for (int l = 0; l < 64; l++) if (iso_hist[l]) printf(" %d:%ld", l, iso_hist[l]);
  for (int h = 0; h < (lanes == 4 ? 2 : 1); h++) {
    printf("\n  isolated, %s:", lanes == 4 ? (h ? "second half of the beat" : "first half of the beat") : "whole beat");
    for (int l = 0; l < 64; l++) if (iso_half[h][l]) printf(" %d:%ld", l, iso_half[h][l]);
  }
  for (int s = 0; s < 3; s++) {
    printf("\n  isolated, scale %d:", s);
    for (int l = 0; l < 64; l++) if (iso_scale[s][l]) printf(" %d:%ld", l, iso_scale[s][l]);
  }
  printf("\nworst over isolated anchors %d; worst over all anchors %d\n", iso_worst, worst);
  top->final();
  delete top;
  return (unmatched || iso_worst < 0) ? 1 : 0;
}
