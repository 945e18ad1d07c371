# Target on a missing instance
# expect: change: no instance _99999_ in the start database

spare spare_register_15 {A {pin _99999_/X}}
