# ECO patches

An ECO on the frozen design is a script on its routed database, with any RTL or test change as a patch here that make applies to a copy. The design is not frozen yet, so there is none.
