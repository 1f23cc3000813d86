# Metal-only respin on the base database, not yet part of the flow
