# sha256 of build/compact/final/tsu.def of the compact derivative (release 2.1), the base of the metal-only changes that follow it
47df8ddd6a09cfcbbb471f5700dfa7e404e378c5b7c472437a9593b102ffd7ac  build/compact/final/tsu.def
