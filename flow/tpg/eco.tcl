# Top edits on the global placement, ahead of repair. The placement pass needs none.
