// =============================================================================
// probe.cpp : public signals read in place
// =============================================================================

#include <algorithm>
#include <cstring>

#include "harness.h"
#include "verilated_syms.h"

bool SignalProbe::find(VerilatedContext* context, const std::string& scope, const char* name) {
    const VerilatedScope* found = context->scopeFind(scope.c_str());
    VerilatedVar* variable = found ? found->varFind(name) : nullptr;
    if (!variable)
        return false;
    data = variable->datap();
    bytes = variable->entSize();
    return true;
}

uint64_t SignalProbe::read() const {
    uint64_t value = 0;
    std::memcpy(&value, data, std::min<uint32_t>(bytes, sizeof value));
    return value;
}
