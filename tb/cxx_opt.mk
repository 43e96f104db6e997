# =============================================================================
# cxx_opt.mk : C++ optimization levels of the verilated bench
# =============================================================================
# Verilator's make reads this file after its own Makefile, so the levels set
# here replace those of verilated.mk. The values come from tb/Makefile.

OPT_FAST   := $(CXX_OPT)
OPT_SLOW   := $(CXX_OPT_SLOW)
OPT_GLOBAL := $(CXX_OPT)

# Verilator splits its output near every 20,000 statements, so a file far
# above that holds one function it could not split, in this bench the test
# sequence coroutine. gcc takes about 17 min for it at -O1 and 90 s at -O0,
# so it is compiled at CXX_OPT_LARGE. The precompiled header was built at
# OPT_FAST and gcc refuses it at another level, so the file reads the plain
# header instead.
LARGE_OBJS := $(patsubst %.cpp,%.o,$(shell find . -maxdepth 1 -name '*.cpp' -size +$(CXX_LARGE_KB)k))

$(LARGE_OBJS): OPT_FAST := $(CXX_OPT_LARGE)
$(LARGE_OBJS): VK_PCH_I_FAST :=
