# Tool bindings: synthesis, place and route, simulation, equivalence
