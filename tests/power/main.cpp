#include <cstdint>
#include <cstdio>
#include <cstring>
#include <memory>
#include <string>

#include "Vtnr_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vtnr_tb>(context.get(), "tnr_tb");

    unsigned long long start = 0;
    unsigned long long end = 0;
    std::string saif_path;
    // the window in ps and the SAIF file; without them the bench only runs.
    // Each match comes back in one static buffer, so it is copied at once.
    const std::string window = context->commandArgsPlusMatch("window_ps=");
    const std::string saif_argument = context->commandArgsPlusMatch("saif=");
    if (!window.empty() && std::sscanf(window.c_str(), "+window_ps=%llu:%llu", &start, &end) != 2) {
        std::fprintf(stderr, "bad +window_ps, expected START:END in ps\n");
        return 2;
    }
    if (!saif_argument.empty()) saif_path = saif_argument.substr(std::strlen("+saif="));
    const bool tracing = end > start && !saif_path.empty();

    VerilatedSaifC saif;
    if (tracing) bench->trace(&saif, 99);

    // the file opens at the first time slot in the window and closes at the first one past it
    enum { BEFORE, OPEN, DONE } state = tracing ? BEFORE : DONE;
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (state == BEFORE && now >= start) {
            saif.open(saif_path.c_str());
            std::printf("WINDOW open %llu ps\n", static_cast<unsigned long long>(now));
            state = OPEN;
        }
        if (state == OPEN) {
            saif.dump(now);
            if (now >= end) {
                saif.close();
                std::printf("WINDOW close %llu ps\n", static_cast<unsigned long long>(now));
                state = DONE;
            }
        }
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    bench->final();
    if (state != DONE) {
        std::fprintf(stderr, "the bench ended before the window closed\n");
        return 3;
    }
    return 0;
}
