ENGINE_CXX ?= g++
ENGINE_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -fopenmp
ENGINE_LDFLAGS := -fopenmp

ENGINE_BUILD := build/engine
ENGINE_SOURCES := $(filter-out engine/src/main.cpp,$(wildcard engine/src/*.cpp))
ENGINE_OBJECTS := $(patsubst engine/src/%.cpp,$(ENGINE_BUILD)/obj/%.o,$(ENGINE_SOURCES))
ENGINE_LIBRARY := $(ENGINE_BUILD)/libdoily.a
ENGINE_BINARY := $(ENGINE_BUILD)/doily

.PHONY: engine engine-clean
engine: $(ENGINE_BINARY) $(ENGINE_LIBRARY)

$(ENGINE_BUILD)/obj/%.o: engine/src/%.cpp
	@mkdir -p $(@D)
	$(ENGINE_CXX) $(ENGINE_CXXFLAGS) -MMD -MP -c $< -o $@

# the archive is rebuilt whole, so an object whose source was removed does not linger in it
$(ENGINE_LIBRARY): $(ENGINE_OBJECTS)
	@mkdir -p $(@D)
	rm -f $@
	ar rcs $@ $^

$(ENGINE_BINARY): $(ENGINE_BUILD)/obj/main.o $(ENGINE_LIBRARY)
	$(ENGINE_CXX) $(ENGINE_CXXFLAGS) $^ -o $@ $(ENGINE_LDFLAGS)

engine-clean:
	rm -rf $(ENGINE_BUILD)/obj $(ENGINE_LIBRARY) $(ENGINE_BINARY)

-include $(ENGINE_OBJECTS:.o=.d) $(ENGINE_BUILD)/obj/main.d
