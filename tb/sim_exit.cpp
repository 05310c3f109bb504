// Exit of a failing test, after its line coverage is written

#include "verilated.h"
#include "verilated_cov.h"

#include <cstdlib>

// The generated main writes coverage only after the final blocks, and always
// returns 0. A failing test must exit non-zero, so it writes its own coverage
// file first and then exits from its final block.
// A build without coverage, such as the netlist run, only exits.
extern "C" void exit_with_coverage(int code) {
#if VM_COVERAGE
    Verilated::threadContextp()->coveragep()->write();
#endif
    std::exit(code);
}
